include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_l.toml", "signoff/l4lb_rewrite.modes.toml"]
name = "l4lb_rewrite_1_1"

# Release 1.1: the RTL with the patches of eco/, and its bench settings
design = "eco/design.json"

[files]
synth = "build/flow/synth_1_1/l4lb_rewrite.v"
def = "build/eco_1_1/l4lb_rewrite.def"
gds = "build/eco_1_1/l4lb_rewrite.gds"

# The updated kit, as for the 1.0 ECO database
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

# The functional ECO changes logic cells and their wires only
[frozen]
start = "build/eco/l4lb_rewrite.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is a functional ECO on the 1.0 ECO database: new logic in free sites, repair and rerouting of the touched nets, with ports, pins, outline and clock tree unchanged"

# At most 1% of the 1.0 ECO database's instances moved: its DEF holds 56,061 cells, 8,301 taps and 10 macros
# (64,372), besides filler and decap cells, which the frozen check does not count as moved
[[goal]]
figure = "cells_moved"
max = 643
