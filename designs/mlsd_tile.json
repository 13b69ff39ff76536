{
  "top": "mlsd_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/mlsd_delay_line.v",
    "rtl/mlsd_branch_metrics.v",
    "rtl/mlsd_acs.v",
    "rtl/mlsd_survivors.v",
    "rtl/mlsd_final_select.v",
    "rtl/mlsd_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9033,
      "target_ns": 0.9033
    }
  ],
  "reset": null,
  "bench": {
    "top": "mlsd_tile_tb",
    "files": [
      "model/mlsd_model_pkg.sv",
      "tb/mlsd_tile_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=random +seed=1",
      "+test=pam4 +seed=2",
      "+test=extremes +seed=3",
      "+test=ties +seed=4",
      "+test=gating +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlsd_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlsd_tile/config.mk",
    "sdc": [
      "constraints/mlsd_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
