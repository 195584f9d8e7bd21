{
  "top": "dmp_lane",
  "files": [
    "build/eco/src/rtl/dmp_pkg.sv",
    "build/eco/src/rtl/dmp_clock_gate.sv",
    "build/eco/src/rtl/dmp_demap_engine.sv",
    "build/eco/src/rtl/dmp_sample_store.sv",
    "build/eco/src/rtl/dmp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": null,
  "bench": {
    "top": "dmp_slice_tb",
    "files": [
      "build/eco/src/rtl/dmp_apb_regs.sv",
      "build/eco/src/rtl/dmp_sync.sv",
      "build/eco/src/rtl/dmp_cfg_cdc.sv",
      "build/eco/src/rtl/dmp_bank.sv",
      "build/eco/src/rtl/dmp_deinterleave.sv",
      "build/eco/src/rtl/dmp_interleave.sv",
      "build/eco/src/rtl/dmp_out_buffer.sv",
      "build/eco/src/rtl/dmp_exchange.sv",
      "build/eco/src/rtl/dmp_reset_sync.sv",
      "build/eco/src/rtl/dmp_delay_line.sv",
      "build/eco/src/rtl/dmp_sequencer.sv",
      "build/eco/src/rtl/dmp_status_cdc.sv",
      "build/eco/src/rtl/dmp_status_counters.sv",
      "build/eco/src/rtl/dmp_tables.sv",
      "build/eco/src/rtl/dmp_slice.sv",
      "build/eco/src/model/dmp_model.sv",
      "build/eco/src/tb/dmp_slice_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane_xi",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=prior_change +seed=6",
      "+test=eq_errors +seed=7",
      "+test=apr_errors +seed=8",
      "+test=registers +seed=9",
      "+test=coupled +seed=10",
      "+test=counters +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/dmp_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
