{
  "top": "marabou_pcc",
  "files": [
    "build/eco3/src/rtl/pcc_clock_gate.sv",
    "build/eco3/src/rtl/pcc_sync.sv",
    "build/eco3/src/rtl/pcc_reset_sync.sv",
    "build/eco3/src/rtl/pcc_clock_mux.sv",
    "build/eco3/src/rtl/pcc_sram.sv",
    "build/eco3/src/rtl/pcc_regs.sv",
    "build/eco3/src/rtl/pcc_input.sv",
    "build/eco3/src/rtl/pcc_lane.sv",
    "build/eco3/src/rtl/pcc_table.sv",
    "build/eco3/src/rtl/pcc_reorder.sv",
    "build/eco3/src/rtl/pcc_gap.sv",
    "build/eco3/src/rtl/pcc_remap.sv",
    "build/eco3/src/rtl/marabou_pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marabou_pcc_tb",
    "files": [
      "tb/marabou_pcc_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=queue +seed=2",
      "+test=adjacent +seed=3",
      "+test=geometry +geometry_bottom=14567 +geometry_top=14567 +seed=4",
      "+test=geometry +geometry_bottom=03210 +geometry_top=03210 +geometry_shuffle=1 +seed=5",
      "+test=backpressure +seed=6 +park_frame_end=2",
      "+test=late_coefficients +seed=7",
      "+test=registers +seed=8 +reg_period_ns=50.3",
      "+test=resets +seed=9 +reg_period_ns=50.3",
      "+test=malformed +seed=10",
      "+test=marker_errors +seed=24",
      "+test=stall_resets +seed=33 +reg_period_ns=50.3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
