# MODE
# func and shift are the modes of sign-off. flow is func with timed scan ports, so that the
# layout also repairs the paths from and to the scan pins. The paths between flops of a chain
# end on scan data pins, whose checks do not depend on scan_en, so func times them as well.
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {$mode ni {func flow shift}} {
    error "unknown mode $mode"
}

# REGISTER QUERY
# A pattern that matches nothing is an error, so that a renamed register cannot drop a constraint.
proc registers {pattern} {
    set found [get_cells -hierarchical $pattern]
    if {[llength $found] == 0} {
        error "no register matches $pattern"
    }
    return $found
}

# CLOCKS
# Setup uncertainty is 3% of each functional period and 1.2 ns in shift.
set clock_table {
    clk_core   8.4918 0.255
    clk_sample 69.444 2.084
    clk_out    37.037 1.112
    clk_reg    20.0   0.6
}
foreach {clock period setup_uncertainty} $clock_table {
    if {$mode eq "shift"} {
        set period 40.0
        set setup_uncertainty 1.2
    }
    set clock_period($clock) $period
    set clock_uncertainty($clock) $setup_uncertainty
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODES
if {$mode eq "shift"} {
    # Shift mode: every clock gate is forced open and the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every flop takes its scan data input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the tester holds every reset released while it shifts.
    set_case_analysis 1 [get_ports {rst_core_n rst_sample_n rst_out_n rst_reg_n}]
} else {
    # Functional mode: clock gates follow their enables and resets come from the synchronizers.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every flop takes its functional data input.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# PORT GROUPS
set sample_inputs [get_ports {sample_i[*] sample_q[*] sample_valid}]
set stream_outputs [get_ports {out_data[*] out_sop out_channel[*] out_valid}]
set register_inputs [get_ports {reg_addr[*] reg_wdata[*] reg_req reg_write}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]

if {$mode ne "shift"} {
    # SAMPLE PORT
    # The tuner forwards clk_sample with the samples, so the window counts from the clock at its pin.
    set_input_delay -clock clk_sample -max 30.0 $sample_inputs
    set_input_delay -clock clk_sample -min 4.0 $sample_inputs

    # OUTPUT PORT
    set outside [at_mean_arrival clk_out]
    set_input_delay {*}$outside -max 17.0 [get_ports out_ready]
    set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
    set_output_delay {*}$outside -max 15.0 $stream_outputs
    set_output_delay {*}$outside -min 0.0 $stream_outputs

    # REGISTER PORT
    set outside [at_mean_arrival clk_reg]
    set_input_delay {*}$outside -max 10.0 $register_inputs
    set_input_delay {*}$outside -min 0.0 $register_inputs
    set_output_delay {*}$outside -max 9.0 $register_outputs
    set_output_delay {*}$outside -min 0.0 $register_outputs
} else {
    # FUNCTIONAL PORTS IN SHIFT
    # The tester holds the functional ports still while it shifts, so they carry no budget and
    # are bounded by one shift period.
    set held_inputs [concat $sample_inputs [get_ports out_ready] $register_inputs]
    set held_outputs [concat $stream_outputs $register_outputs]
    # Held input in shift: bounded by one shift period.
    set_max_delay -ignore_clock_latency -from $held_inputs 40.0
    # Held input in shift: no hold check, since the tester does not move it.
    set_false_path -hold -from $held_inputs
    # Held output in shift: bounded by one shift period.
    set_max_delay -ignore_clock_latency -to $held_outputs 40.0
    # Held output in shift: no hold check, since the tester does not read it.
    set_false_path -hold -to $held_outputs
}

# TEST PORTS
# Chains 0 to 4 run in the core domain and chains 5, 6 and 7 in the sample, output and register
# domains. Outside shift the scan ports carry nothing. In func they have no budget, the inputs
# are held low and the outputs are bounded by one period of their chain's domain. In flow they
# keep a quarter of that period, which times their paths, hold included, without binding the
# functional layout.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_sample clk_out clk_reg}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set scan_input [get_ports "scan_in\[$chain\]"]
    set scan_output [get_ports "scan_out\[$chain\]"]
    if {$mode eq "func"} {
        # Functional mode: the scan inputs are held low outside test.
        set_case_analysis 0 $scan_input
        # Idle scan output in func: bounded by one period of its chain's domain.
        set_max_delay -ignore_clock_latency -to $scan_output $clock_period($clock)
        # Idle scan output in func: no hold check, since the tester reads it only in shift.
        set_false_path -hold -to $scan_output
        continue
    }
    if {$mode eq "shift"} {
        set budget 10.0
    } else {
        set budget [expr {0.25 * $clock_period($clock)}]
    }
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget $scan_input
    set_input_delay {*}$outside -min 1.0 $scan_input
    set_output_delay {*}$outside -max $budget $scan_output
    set_output_delay {*}$outside -min 0.0 $scan_output
}
set outside [at_mean_arrival clk_core]
if {$mode eq "shift"} {
    set budget 10.0
} else {
    set budget [expr {0.25 * $clock_period(clk_core)}]
}
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 1.0 [get_ports scan_en]

# RESET PINS
# Each reset pin is asserted asynchronously and reaches only its own domain's reset
# synchronizers, whose release is timed against one period of that domain. The sample pin
# reaches two: that of the activity toggle, and that of the capture and the FIFO's write side
# through the gate that adds the loss reset below.
set reset_synchronizers {
    rst_core_n   clk_core   u_clock*u_core_reset*
    rst_sample_n clk_sample u_clock*u_sample_pin_reset*
    rst_sample_n clk_sample u_clock*u_sample_reset*
    rst_out_n    clk_out    u_clock*u_out_reset*
    rst_reg_n    clk_reg    u_clock*u_reg_reset*
}
foreach {pin clock synchronizer} $reset_synchronizers {
    set flops [registers $synchronizer]
    # Asynchronous reset pin: its release is bounded by one period of its own domain.
    set_max_delay -ignore_clock_latency -from [get_ports $pin] -to $flops $clock_period($clock)
    # Asynchronous reset pin: removal has no meaning against an asynchronous source.
    set_false_path -hold -from [get_ports $pin] -to $flops
}

# The core asserts the sample domain's reset while the sample clock is lost, through the
# sample reset synchronizer, which releases it on the returning clock.
set flops [registers u_clock*u_sample_reset*]
# Loss reset from the core: bounded by one sample period, like a reset pin.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $flops $clock_period(clk_sample)
# Loss reset from the core: removal has no meaning across asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to $flops

# SYNCHRONIZERS
# Every bit that crosses a clock boundary goes through a two-flop synchronizer. Gray pointers
# and the two-bit link states are buses, so each synchronizer input is bounded by the smaller
# of the two periods, which keeps consecutive steps of a bus in order at the destination.
set synchronizers {
    clk_sample clk_core   u_fifo*g_write_gray_sync*first_stage*
    clk_sample clk_core   u_fifo*u_write_ready_sync*first_stage*
    clk_sample clk_core   u_fifo*u_write_run_sync*first_stage*
    clk_sample clk_core   u_monitor*u_toggle_sync*first_stage*
    clk_core   clk_sample u_fifo*g_read_gray_sync*first_stage*
    clk_core   clk_sample u_fifo*u_read_ready_sync*first_stage*
    clk_core   clk_sample u_fifo*u_read_run_sync*first_stage*
    clk_core   clk_out    u_outbuf*g_commit_gray_sync*first_stage*
    clk_core   clk_out    u_outbuf*u_core_ready_sync*first_stage*
    clk_core   clk_out    u_outbuf*u_core_run_sync*first_stage*
    clk_out    clk_core   u_outbuf*g_read_gray_sync*first_stage*
    clk_out    clk_core   u_outbuf*u_out_ready_sync*first_stage*
    clk_out    clk_core   u_outbuf*u_out_run_sync*first_stage*
    clk_out    clk_core   u_outbuf*u_core_lost_sync*first_stage*
    clk_reg    clk_core   u_regs*u_reg_ready_sync*first_stage*
    clk_reg    clk_core   u_regs*u_reg_run_sync*first_stage*
    clk_reg    clk_core   u_regs*u_config_request_sync*first_stage*
    clk_reg    clk_core   u_regs*u_status_ack_sync*first_stage*
    clk_reg    clk_core   u_clock*u_core_request_sync*first_stage*
    clk_core   clk_reg    u_regs*u_core_ready_sync*first_stage*
    clk_core   clk_reg    u_regs*u_core_run_sync*first_stage*
    clk_core   clk_reg    u_regs*u_config_ack_sync*first_stage*
    clk_core   clk_reg    u_regs*u_status_request_sync*first_stage*
    clk_core   clk_reg    u_clock*u_core_enable_sync*first_stage*
    clk_core   clk_reg    u_clock*u_core_alive_sync*first_stage*
    clk_reg    clk_out    u_clock*u_out_request_sync*first_stage*
    clk_out    clk_reg    u_clock*u_out_enable_sync*first_stage*
    clk_out    clk_reg    u_clock*u_out_alive_sync*first_stage*
    clk_out    clk_core   u_clock*u_port_b_free_sync*first_stage*
}
foreach {source destination first_stages} $synchronizers {
    set bound [expr {min($clock_period($source), $clock_period($destination))}]
    set flops [registers $first_stages]
    # Synchronizer input: bounded by the smaller period of its two clocks.
    set_max_delay -ignore_clock_latency -from [get_clocks $source] -to $flops $bound
    # Synchronizer input: hold has no meaning across asynchronous clocks.
    set_false_path -hold -from [get_clocks $source] -to $flops
}

# QUALIFIED DATA
# These words are read only while a synchronized pointer or request says that they are stable,
# so each path is bounded by one period of the clock that reads it.
set qualified_words {
    u_fifo*storage*          clk_core
    u_regs*config_transfer*  clk_core
    u_regs*status_snapshot*  clk_reg
}
foreach {words destination} $qualified_words {
    set flops [registers $words]
    # Qualified data: bounded by one period of the reading clock.
    set_max_delay -ignore_clock_latency -from $flops -to [get_clocks $destination] $clock_period($destination)
    # Qualified data: hold has no meaning across asynchronous clocks.
    set_false_path -hold -from $flops -to [get_clocks $destination]
}

# MEMORY TEST READ OF PORT B
# In the port-B pass the output buffer's port B is clocked by clk_core through B_BIST_CLK, but
# the SRAM's Liberty relates B_DOUT to B_CLK alone, so the read shows as a path from clk_out
# into the port-B comparator, and no clock of the timer can reach B_CLK from clk_core. The
# read is bounded here as a core path without clock latency, setup at one period less the
# setup uncertainty and hold at the hold uncertainty. The port-B read check (make port-b-read)
# then adds the late and early clk_core latencies of B_BIST_CLK and of each comparator flop,
# with their derates, to these slacks at both corners of the routed layout.
set flops [registers u_memtest*u_compare_port_b*group_mismatch*]
# Port-B read under test: bounded by one core period less uncertainty, latency added by the check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_out] -to $flops \
    [expr {$clock_period(clk_core) - $clock_uncertainty(clk_core)}]
# Port-B read under test: held to the hold uncertainty, latency added by the check.
set_min_delay -ignore_clock_latency -from [get_clocks clk_out] -to $flops 0.05
