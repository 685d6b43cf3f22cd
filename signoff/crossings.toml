# SYNCHRONIZERS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_outbuf.commit_gray", "u_outbuf.read_gray"]
reason = "Gray-coded FIFO pointers, one two-flop synchronizer for each bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_ready", "u_fifo.write_run", "u_fifo.read_ready", "u_fifo.read_run",
        "u_outbuf.core_ready", "u_outbuf.core_run", "u_outbuf.out_link_ready", "u_outbuf.out_run", "u_outbuf.core_lost",
        "u_regs.core_link_ready", "u_regs.core_link_run", "u_regs.reg_link_ready", "u_regs.reg_link_run"]
reason = "link states of the sample FIFO, output buffer and register handshakes, which step one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stop_request_reg", "u_clock.core_enable", "u_clock.out_enable", "u_clock.core_alive", "u_clock.out_alive",
        "u_clock.port_b_free"]
reason = "clock stop requests into the stop controllers, root gate states back to the register map, and the output gate state into the memory test"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.toggle_reg"]
reason = "sample clock activity toggle, watched by the loss detector in the core"

# QUALIFIED DATA
[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "sample FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_transfer"]
reason = "configuration words held from the request until its acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
reason = "status words held from the request until its acknowledge, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_outbuf.ram.u_macro.B_DOUT"]
to = ["u_memtest.u_compare_port_b.group_mismatch"]
reason = "port B read data under memory test, clocked then by clk_core through B_BIST_CLK and compared only while the synchronized port-B state says the output gate is closed"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_out_n", "rst_reg_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through the reset synchronizer of their domain"

[[crossing]]
scheme = "reset"
from = ["u_monitor.lost_reg"]
modes = ["func"]
reason = "the core resets the sample domain while its clock is lost, and the sample reset synchronizer releases it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout, and the RTL drives scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are word aligned, so the byte offset is not decoded"
