include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_l.toml", "signoff/l4lb_rewrite.modes.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/l4lb_rewrite.v"
def = "build/flow/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
gds = "build/flow/orfs/results/asap7/l4lb_rewrite/base/6_final.gds"
