include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_l.toml"]
name = "l4lb_rewrite_3_0"

# Release 3.0: the 2.1 function at 1.2 GHz, a new layout on the updated kit with the pins of release 2.1. The
# bench runs the 2.1 release setting on the 3.0 RTL, at the 833 ps period of the design description.
design = "eco/design_3_0.json"

# The layout's build folder; -D layout=build/... judges a trial's database
[vars]
layout = "build/flow_3_0"

[files]
synth = "$layout/synth/l4lb_rewrite.v"
def = "$layout/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
gds = "$layout/orfs/results/asap7/l4lb_rewrite/base/6_final.gds"

# The updated kit, as for releases 2.0 and 2.1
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

# The functional mode at the 833 ps core period, then scan shift as in every release
[[mode]]
name = "func"
sdc = ["constraints/func_3_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.offset]]
name = ["u_ingress_stage.skid_*"]
reason = "the ingress skid registers capture only the in_head and in_desc ports and are clocked about 50 ps early at SS, so that ports changing at the mean clock arrival keep their hold slack without padding; the timing views carry the offset"

# The abstract that the top sees is the 2.1 database's
[frozen]
start = "build/eco_2_1_all/l4lb_rewrite.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a new layout of the 2.1 function at 1.2 GHz, and the top integrates it in place of the 2.1 database with the same ports, pins, pin order and outline"

# The 1.2 GHz grade
[[goal]]
figure = "period_ns"
max = 0.833

# 2.1's 8,777.1 um2 and about 5% for sizing and buffering on the failing cones (a Vt swap keeps the footprint),
# below the frozen database's 9,254.5 um2
[[goal]]
figure = "cell_area_um2"
max = 9250

# 2.1's 96.99 mW scaled by 1.2/1.1 is 105.8 mW; the rest is for the faster cells' leakage and the larger cells
[[goal]]
figure = "power_mw"
max = 110
