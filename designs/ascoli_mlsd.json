{
  "top": "ascoli_mlsd",
  "files": ["rtl/clock_gate.v", "rtl/mlsd_delay_line.v", "rtl/mlsd_branch_metrics.v", "rtl/mlsd_acs.v", "rtl/mlsd_survivors.v", "rtl/mlsd_final_select.v", "rtl/mlsd_tile.v",
            "rtl/core_reset.v", "rtl/axil_regs.v", "rtl/arm_control.v", "rtl/stream_window.v", "rtl/decode_valid.v", "rtl/reference_gen.v", "rtl/tap_adapt.v",
            "rtl/pattern_match.v", "rtl/trigger_out.v", "rtl/ascoli_mlsd.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.9033, "target_ns": 0.9033},
             {"port": "s_axil_aclk", "period_ns": 1.8066, "target_ns": 1.8066}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {"top": "ascoli_mlsd_tb", "files": ["model/mlsd_model_pkg.sv", "model/ascoli_mlsd_model.sv", "tb/ascoli_mlsd_tb.sv"], "inc": ["rtl"], "data": [], "seconds": 40,
            "plusargs": ["+test=workload +seed=1", "+test=resets +seed=2", "+test=arm +seed=3", "+test=split +seed=4", "+test=gaps +seed=5",
                         "+test=axi +seed=6", "+test=extremes +seed=7", "+test=random +seed=8",
                         "+test=twins +seed=9", "+test=twins +seed=10", "+test=lane_terms +seed=11"]},
  "spec": "doc/specification.rst",
  "model": "model/ascoli_mlsd_model.sv",
  "macros": ["mlsd_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/ascoli_mlsd/config.mk", "sdc": ["constraints/ascoli_mlsd_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
