include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_l.toml"]
name = "l4lb_rewrite_3_2"

# Release 3.2: the 3.1 function with the table-write mend at 1.2 GHz, a new layout in the L with the 3.0 settings and
# the pins of the earlier releases. The bench is the 3.1 bench with the table-write tests (build/tb_3_2) on the 3.2 RTL
# at 833 ps.
design = "eco/design_3_2.json"

# The layout's build folder; -D layout=build/... judges a trial's database
[vars]
layout = "build/flow_3_2"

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
reason = "the ingress skid registers capture only the in_head and in_desc ports and are clocked about 50 ps early at SS, so that ports changing at the mean clock arrival keep their hold slack without padding; the timing views carry the offset"

# The abstract that the top sees is that of 3.0 and of 3.1, which kept every pin of 3.0
[frozen]
start = "build/flow_3_0/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 is a new layout of the mended 3.1 function at 1.2 GHz, and the top integrates it in place of the 3.1 database with the same ports, pins, pin order and outline"

# The 1.2 GHz grade
[[goal]]
figure = "period_ns"
max = 0.833

# The budget of the 3.0 layout in the L, which the new layout of the same netlist with a few more flops shares
[[goal]]
figure = "cell_area_um2"
max = 9250

# The budget of the 3.0 layout in the L
[[goal]]
figure = "power_mw"
max = 110
