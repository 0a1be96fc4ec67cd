include = ["signoff/l4lb_rewrite.limits.toml", "signoff/l4lb_rewrite.common.toml", "signoff/l4lb_rewrite.bumps_l.toml", "signoff/l4lb_rewrite.modes.toml"]
name = "l4lb_rewrite_2_0"

# Release 2.0: the 1.1 function, laid out anew on the updated kit
design = "eco/design.json"

# The layout's build folder; -D layout=build/base_2_0 judges the baseline
[vars]
layout = "build/flow_2_0"

[files]
synth = "$layout/synth/l4lb_rewrite.v"
def = "$layout/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
gds = "$layout/orfs/results/asap7/l4lb_rewrite/base/6_final.gds"

# The updated kit, as for the 1.0 ECO and 1.1 databases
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

# The ingress skid registers capture the ports alone and take their clock about 50 ps early, so that ports
# that change at the mean clock arrival keep hold without padding (flow/gate_early.tcl). The Liberty views
# carry the offset in the ports' setup and hold.
[[timing.offset]]
name = ["u_ingress_stage.skid_*"]
reason = "the ingress skid registers capture only the in_head and in_desc ports and are clocked about 50 ps early at SS, so that ports changing at the mean clock arrival keep their hold slack without padding; the timing views carry the offset"

# The abstract that the top sees is the 1.1 database's
[frozen]
start = "build/eco_1_1/l4lb_rewrite.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a new layout of the 1.1 function, and the top integrates it in place of the 1.1 database with the same ports, pins, pin order and outline"

# Area and power against the baseline, the 1.1 RTL laid out on the updated kit with the 1.0 clock structure
# (run r24): 9,445.1 um2 and 100.55 mW. Its 11,834 hold cells take 960.2 um2. Holding them to 2,000 removes
# 9,834 of them (797.9 um2), of which three quarters (598.4 um2) must come off, and the spare cells add
# 84.9 um2: 9,445.1 - 598.4 + 84.9 = 8,931.5 um2. Power must come out below the baseline's.
[[goal]]
figure = "cell_area_um2"
max = 8931.5

[[goal]]
figure = "power_mw"
max = 100.5
