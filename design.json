{
  "top": "prd",
  "files": [
    "rtl/prd_pkg.sv",
    "rtl/prd_tables_pkg.sv",
    "rtl/prd_sync.sv",
    "rtl/prd_reset_sync.sv",
    "rtl/prd_clock_gate.sv",
    "rtl/prd_sram.sv",
    "rtl/prd_dmrs_gen.sv",
    "rtl/prd_ingress.sv",
    "rtl/prd_nco.sv",
    "rtl/prd_derotate.sv",
    "rtl/prd_accum.sv",
    "rtl/prd_dmrs_corr.sv",
    "rtl/prd_lane.sv",
    "rtl/prd_rank.sv",
    "rtl/prd_track.sv",
    "rtl/prd_egress.sv",
    "rtl/prd_regs.sv",
    "rtl/prd_cdc.sv",
    "rtl/prd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prd_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/prd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=smoke +seed=1",
      "+case=lte_track,lane_reuse +seed=2",
      "+case=nbiot_track,estimate_gap +seed=3 +apb_phase_ns=0.4142",
      "+case=scale +seed=4",
      "+case=cells +seed=5",
      "+case=crc +seed=6",
      "+case=faults +seed=7",
      "+case=workload +seed=8",
      "+case=reset_core,reset_retired +seed=9 +apb_period_ns=5.0031",
      "+case=reset_apb +seed=10 +apb_period_ns=4.9969 +apb_phase_ns=3.1416",
      "+case=regs +seed=11 +apb_phase_ns=0.5772",
      "+case=corners +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
