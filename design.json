{
  "top": "wigeon_demod",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_control.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sample_capture.v",
    "rtl/sample_fifo.v",
    "rtl/sample_clock_monitor.v",
    "rtl/nco_derotator.v",
    "rtl/rrc_filter.v",
    "rtl/timing_recovery.v",
    "rtl/carrier_loop.v",
    "rtl/soft_quantizer.v",
    "rtl/frame_sync.v",
    "rtl/demodulator.v",
    "rtl/deinterleaver.v",
    "rtl/depuncturer.v",
    "rtl/branch_metric.v",
    "rtl/acs_unit.v",
    "rtl/acs_array.v",
    "rtl/traceback.v",
    "rtl/viterbi_control.v",
    "rtl/viterbi_decoder.v",
    "rtl/packetizer.v",
    "rtl/output_buffer.v",
    "rtl/register_file.v",
    "rtl/memory_compare.v",
    "rtl/memory_test.v",
    "rtl/wigeon_demod.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.4918,
      "target_ns": 8.4918
    },
    {
      "port": "clk_sample",
      "period_ns": 69.444,
      "target_ns": 69.444
    },
    {
      "port": "clk_out",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_out_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_wigeon_demod",
    "files": ["tb/tb_wigeon_demod.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=rates", "+test=stop_restart", "+test=reset_core",
                 "+test=reset_sample", "+test=flywheel", "+test=reset_reg", "+test=config_midframe",
                 "+test=backpressure", "+test=registers", "+test=sample_loss", "+test=weak_signal"]
  },
  "spec": "doc/specification.rst",
  "model": "model/wigeon_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wigeon_demod.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "New DVB standard for DSNG and contribution satellite links (EBU Technical Review, Autumn 1998)"
    ]
  }
}
