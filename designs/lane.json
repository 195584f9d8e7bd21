{
  "top": "dmp_lane",
  "files": [
    "rtl/dmp_pkg.sv",
    "rtl/dmp_clock_gate.sv",
    "rtl/dmp_macro_clock_gate.sv",
    "rtl/dmp_demap_engine.sv",
    "rtl/dmp_sample_store.sv",
    "rtl/dmp_lane.sv"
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
      "rtl/dmp_apb_regs.sv",
      "rtl/dmp_sync.sv",
      "rtl/dmp_cfg_cdc.sv",
      "rtl/dmp_bank.sv",
      "rtl/dmp_deinterleave.sv",
      "rtl/dmp_interleave.sv",
      "rtl/dmp_out_buffer.sv",
      "rtl/dmp_exchange.sv",
      "rtl/dmp_reset_sync.sv",
      "rtl/dmp_delay_line.sv",
      "rtl/dmp_sequencer.sv",
      "rtl/dmp_status_cdc.sv",
      "rtl/dmp_status_counters.sv",
      "rtl/dmp_tables.sv",
      "rtl/dmp_slice.sv",
      "model/dmp_model.sv",
      "tb/dmp_slice_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane_xi",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=core_reset,status_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=prior_change +seed=6",
      "+test=eq_errors,store_parity,invert_held +seed=7",
      "+test=apr_errors,apr_deadline +seed=8",
      "+test=registers +seed=9",
      "+test=coupled +seed=10",
      "+test=counters +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dmp_model.sv",
  "macros": [
    "fakeram7_256x34",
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
