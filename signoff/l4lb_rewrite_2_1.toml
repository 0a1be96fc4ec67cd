include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_l.toml", "signoff/l4lb_rewrite.modes.toml"]
name = "l4lb_rewrite_2_1"

# Release 2.1: the inner DSCP and ECN in the outer header, as a functional ECO on all layers of the 2.0
# database, since the spare cells could not take it (runs r28 and r29)
design = "eco/design_2_1.json"

[files]
synth = "build/flow_2_1/synth/l4lb_rewrite.v"
def = "build/eco_2_1_all/l4lb_rewrite.def"
gds = "build/eco_2_1_all/l4lb_rewrite.gds"

# The updated kit, as for the 2.0 database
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

[[timing.offset]]
name = ["u_ingress_stage.skid_*"]
reason = "the ingress skid registers capture only the in_head and in_desc ports and are clocked about 50 ps early at SS, so that ports changing at the mean clock arrival keep their hold slack without padding; the timing views carry the offset"

# The functional ECO changes logic cells and their wires only
[frozen]
start = "build/flow_2_0/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.1 here is a functional ECO on the 2.0 database: new logic in free sites, repair and rerouting of the touched nets, with ports, pins, outline and clock tree unchanged"

# At most 1% of the 2.0 database's instances moved: its DEF holds 61,273 cells, taps and macros besides
# filler and decap cells, which the frozen check does not count as moved
[[goal]]
figure = "cells_moved"
max = 612

# The 2.0 goals hold
[[goal]]
figure = "cell_area_um2"
max = 8931.5

[[goal]]
figure = "power_mw"
max = 100.5
