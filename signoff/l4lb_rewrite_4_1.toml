include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_4_0.toml"]
name = "l4lb_rewrite_4_1"

# Release 4.1: the 3.2 function at 1.2 GHz in the derivative switch's rectangle of 245 by 183.75 um, a new layout with
# the 4.0 settings, floorplan, pins and supply feed. The bench is the 3.2 bench (build/tb_3_2) on the 3.2 RTL at 833 ps.
design = "eco/design_3_2.json"

# The layout's build folder; -D layout=build/... judges a trial's database
[vars]
layout = "build/flow_4_1"

[files]
synth = "$layout/synth/l4lb_rewrite.v"
def = "$layout/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
gds = "$layout/orfs/results/asap7/l4lb_rewrite/base/6_final.gds"

# The updated kit, as for releases 2.0 to 4.0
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
reason = "the ingress skid registers capture only the in_head and in_desc ports, and their clock gate copies take the edge about 50 ps early at SS on chains from the clock port (flow/gate_early.tcl), so that ports changing at the mean clock arrival keep their hold slack without padding; the timing views carry the offset"

# The abstract that the derivative switch's top sees is the 4.0 database's
[frozen]
start = "build/flow_4_0/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.1 is a new layout of the mended function in the rectangle, and the derivative switch's top integrates it in place of the 4.0 database with the same ports, pins, pin order and outline"

# The 1.2 GHz grade
[[goal]]
figure = "period_ns"
max = 0.833

# The rectangle, 245 by 183.75 um (45,018.75 um2)
[[goal]]
figure = "die_area_um2"
max = 45020

# 3.1's 8,818.0 um2 and about 5% for the longer wires of the new floorplan
[[goal]]
figure = "cell_area_um2"
max = 9250

# 3.1's 103.74 mW and the rest for a longer clock tree and repair
[[goal]]
figure = "power_mw"
max = 110
