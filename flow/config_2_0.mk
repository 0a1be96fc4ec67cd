# Layout settings for release 2.0, on top of those of the frozen database

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock gates
# Every clock gate of clk gets a copy in each tile of the core that holds its registers, with the copies of
# a tile placed together. The tiles are a quarter of the die's side.
export CLOCK_GATE_TILE = 61.25
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/place_stitch_2_0.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare_2_0.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish_2_0.tcl

# Registers
# Scan flops with 100 ps of setup slack on both sides are RVT (flow/flop_vt.tcl).
export FLOP_RVT_SLACK = 100

# pclk's root gets buffers until its registers lie within one buffer's delay of clk's mean latency
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_BALANCE_STEP = 25

# The copies of the stage 0 gate take their clock 30 ps early at the slow corner and those of the ingress
# skid gate 50 ps, on buffer chains of their own (flow/gate_early.tcl). Stage 0 launches into stage 1 and
# keeps that path's hold, while the skid registers only capture the ports and reach stage 0 through a mux.
export EARLY_CLOCK_GATES = g_stage_gate?0?.*:30 u_skid_gate.*:50
export EARLY_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# Spare cells
# About 1% of the standard-cell area in bundles on a 15 um grid, with the gate classes of the 1.1 patch in
# its proportions: 6 inverters, 13 AND-OR and OR-AND, 7 AND, OR, NAND and NOR, 2 XOR and XNOR a bundle
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_check_2_0.tcl
export SPARE_AREA_PCT = 1.0
export SPARE_PITCH = 15
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_BUNDLE = INVx2_ASAP7_75t_R 6 AO32x1_ASAP7_75t_R 3 OA331x1_ASAP7_75t_R 2 AO221x1_ASAP7_75t_R 2 \
    OA332x1_ASAP7_75t_R 1 AO332x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 OA211x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 \
    OA22x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
    OR3x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1

# The SRAMs take each edge of clk about 50 ps before the registers, each from the net of the tree that
# comes nearest that lead (flow/sram_clock_2_0.tcl)
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_COPY = BUFx4_ASAP7_75t_L

# Clock tree of LVT buffers. The derates act on the whole insertion delay where two registers share little of
# their clock path, so a faster tree leaves less hold to pad.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Repair
# The estimate after the tree came within 1 ps of the extracted hold slack on the baseline (r24), so hold is
# repaired 5 ps inside the limit after the tree. Global routing's parasitics read hold several ps short of the
# extracted ones, so that stage repairs setup alone. The routed ECO repairs hold 9 ps inside the limit on
# extracted parasitics: at 6 and 7.5 ps sign-off read +7.7 and +7.8 ps at FF on paths that the ECO's own
# timing put above its margin, against the frozen database's +8.5 ps.
export HOLD_SLACK_MARGIN = 5
export GRT_HOLD_SLACK_MARGIN = -1000
export ECO_HOLD_MARGIN = 9
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_prepare_2_0.tcl

# Pins
# The pins stand where the frozen database has them (flow/pins_frozen.tcl), so that the abstract that the top
# sees is unchanged. The placement of 2.0 differs, and the pin placer would otherwise follow it.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_frozen.tcl
