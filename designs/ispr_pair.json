{
  "top": "ispr_pair",
  "files": [
    "rtl/ispr_pkg.sv",
    "rtl/ispr_reset_sync.sv",
    "rtl/ispr_clock_gate.sv",
    "rtl/ispr_sram_tp64x64.sv",
    "rtl/ispr_sram_sp128x64.sv",
    "rtl/ispr_sram_tp128x64.sv",
    "rtl/ispr_feeder_skid.sv",
    "rtl/ispr_feeder.sv",
    "rtl/ispr_axi.sv",
    "rtl/ispr_sched.sv",
    "rtl/ispr_ref.sv",
    "rtl/ispr_pred_subst.sv",
    "rtl/ispr_pred_lane.sv",
    "rtl/ispr_pred.sv",
    "rtl/ispr_resid.sv",
    "rtl/ispr_dst_csa.sv",
    "rtl/ispr_dst_adder.sv",
    "rtl/ispr_dst_core.sv",
    "rtl/ispr_dst_pass.sv",
    "rtl/ispr_dst_transpose.sv",
    "rtl/ispr_fdst.sv",
    "rtl/ispr_quant.sv",
    "rtl/ispr_dequant.sv",
    "rtl/ispr_idst.sv",
    "rtl/ispr_recon.sv",
    "rtl/ispr_result.sv",
    "rtl/ispr.sv",
    "rtl/ispr_pair.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ispr_pair_tb",
    "files": [
      "tb/ispr_pair_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=both",
      "+test=hold",
      "+test=stalls",
      "+test=contexts",
      "+test=errors",
      "+test=qp_accept"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ispr_model.h",
  "macros": [
    "ispr",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair/config.mk",
    "sdc": [
      "constraints/ispr_pair.sdc"
    ]
  },
  "goal": {
    "figure": "candidate_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}