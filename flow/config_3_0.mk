# Layout settings for release 3.0

include $(dir $(lastword $(MAKEFILE_LIST)))config_2_0.mk

# Functional constraints at the 833 ps core period
export SDC_FILE = $(PROJECT_DIR)/constraints/func_3_0.sdc

# Spare cells
# Re-planned from the 2.1 patch (run r28): that patch was short of XOR2 and XNOR2 gates, each drive-1 spare
# stage took 105 to 260 ps at SS, and the bundles stood too far from the header builder's S10 and S11
# registers. A bundle now holds 30 gates of drive 2 or more, nine of them XOR2, XNOR2 and majority gates
# for checksum trees, and 12 of the 32 bundles stand where those registers are densest (flow/spare_cells.tcl).
export SPARE_AREA_PCT = 1.4
export SPARE_BUNDLE = INVx2_ASAP7_75t_R 4 XOR2x2_ASAP7_75t_R 4 XNOR2x2_ASAP7_75t_R 3 MAJx2_ASAP7_75t_R 2 \
    AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2 NAND2x2_ASAP7_75t_R 1 NOR2x2_ASAP7_75t_R 1 AO21x2_ASAP7_75t_R 2 \
    OA21x2_ASAP7_75t_R 2 AO22x2_ASAP7_75t_R 2 OA22x2_ASAP7_75t_R 1 AO221x2_ASAP7_75t_R 1 OA211x2_ASAP7_75t_R 1 \
    BUFx4_ASAP7_75t_R 2
export SPARE_NEAR = u_header_builder.s1[01]_*
export SPARE_NEAR_BUNDLES = 12

# Early clocks of the ingress gates
# A single buffer from the root, driving the whole wire to a gate copy, came later than the tree in the first
# 3.0 layout (-6 to +45 ps against 30 and 50 asked), and 1,637 port endpoints were left under 12 ps of hold.
# Each chain now stands evenly on the line from the root to its gate copy and starts on the clock port's net,
# ahead of the root buffer. Stage 0 launches into stage 1 over short paths and asks for 20 ps, since the
# ports into it kept 10 ps of hold and more at 25 to 40 ps early.
export EARLY_CLOCK_SPREAD = 1
export EARLY_CLOCK_FEED = port
export EARLY_CLOCK_GATES = g_stage_gate?0?.*:20 u_skid_gate.*:50

# Repair
# The routed hold ECO sets the final hold slack on extracted parasitics. With the 2.0 margin of 5 ps after the
# tree, 2,010 hold cells stood in the routed database (the ECO found 4.0 ps and added 56). Padding to 2 ps after
# the tree left 1,930 (the ECO found 5.2 ps and added 37), with the same 9.1 ps after the ECO.
export HOLD_SLACK_MARGIN = 2
