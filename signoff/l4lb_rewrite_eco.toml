include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_l.toml", "signoff/l4lb_rewrite.modes.toml"]
name = "l4lb_rewrite_eco"
design = "design.json"

[files]
synth = "build/flow/synth/l4lb_rewrite.v"
def = "build/eco/l4lb_rewrite.def"
gds = "build/eco/l4lb_rewrite.gds"

# The updated kit: cell LEFs and Liberty without the banned cells, M1 to M4 capacitance 12% higher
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

# The ECO changes cells and wires only. Its start is the frozen final DEF as read with the installed kit
# (flow/kit_eco_start.tcl), since the updated LEFs no longer hold the banned cells.
[frozen]
start = "build/eco/frozen_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the kit update is applied to the frozen database by swapping, sizing and buffering, with the ports, pins, outline, logic and clock tree unchanged"

# At least 95% of the frozen database's placed instances unmoved: r15's final DEF holds 70,938 cells and taps,
# besides 109,894 filler and decap cells, which the frozen check does not count as moved
[[goal]]
figure = "cells_moved"
max = 3546
