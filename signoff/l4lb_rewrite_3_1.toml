include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_l.toml"]
name = "l4lb_rewrite_3_1"

# Release 3.1: the outer UDP source port in the dynamic range, made on the 3.0 database's spare cells and metal
# alone. The bench runs the 3.1 release setting of the patched bench on the 3.1 RTL at 833 ps.
design = "eco/design_3_1.json"

[vars]
layout = "build/eco_3_1"

[files]
synth = "build/flow_3_1/synth/l4lb_rewrite.v"
def = "$layout/l4lb_rewrite.def"
gds = "$layout/l4lb_rewrite.gds"

# The updated kit, as for releases 2.0 to 3.0
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef", "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
lib = ["build/kit/lib/*_SS_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/*_TT_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/*_FF_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

# The modes of release 3.0
[[mode]]
name = "func"
sdc = ["constraints/func_3_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.offset]]
name = ["u_ingress_stage.skid_*"]
reason = "the ingress skid registers capture only the in_head and in_desc ports and are clocked about 50 ps early at SS, so that ports changing at the mean clock arrival keep their hold slack without padding; the timing views carry the offset"

# Every cell, place and front-end mask of 3.0 is kept, and so are the routing layers that the patch does not reach
[frozen]
start = "build/flow_3_0/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 3.1 is a metal-only change of the 3.0 database: spare gates are wired in on the layers up to M4 and every other mask stays as it is"

[[goal]]
figure = "period_ns"
max = 0.833

# 3.0's 8,818.0 um2, since a metal-only change adds no cell
[[goal]]
figure = "cell_area_um2"
max = 8818.5

[[goal]]
figure = "power_mw"
max = 110

# The patch is expected to change fewer than 20 nets
[[goal]]
figure = "nets_rerouted"
max = 50
