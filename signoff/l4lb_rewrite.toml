include = "signoff/l4lb_rewrite.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/l4lb_rewrite.v"
def = "build/flow/orfs/results/asap7/l4lb_rewrite/base/6_final.def"
gds = "build/flow/orfs/results/asap7/l4lb_rewrite/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode, a fifth of the core period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]

# Every port in scan shift, against the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The project's own overwrite models of the three SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement and scan_out is rewired from the constant of the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from pclk flops to clk flops"

# Resets are synchronized into their own domains in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each shifted into its own domain by a reset synchronizer"

# In shift mode test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes both resets from their pins, which the tester drives in step with the clocks"

# Table-write handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.wr_req"]
reason = "level request from the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_table_write_sync.core_ack", "u_table_write_sync.core_busy"]
reason = "level acknowledge and busy from the core side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.wr_target", "u_apb_regs.wr_index", "u_apb_regs.wr_way", "u_apb_regs.wr_version", "u_apb_regs.wr_valid", "u_apb_regs.wr_data"]
gated_by = ["u_table_write_sync.u_request_sync.stage2_q"]
reason = "staged entry, held while the request is open and captured once the synchronized request is seen"

# Feed points at the bumps, 50 um apart on each rail, on the M9 straps (scripts/power_sources.py)
[power]
sources.VDD = [["M9", 8.080, 12.500], ["M9", 8.080, 62.500], ["M9", 8.080, 112.500], ["M9", 8.080, 162.500], ["M9", 8.080, 212.500], ["M9", 58.080, 12.500], ["M9", 58.080, 62.500], ["M9", 58.080, 112.500], ["M9", 58.080, 162.500], ["M9", 58.080, 212.500], ["M9", 108.080, 12.500], ["M9", 108.080, 62.500], ["M9", 108.080, 112.500], ["M9", 108.080, 162.500], ["M9", 108.080, 212.500], ["M9", 158.080, 12.500], ["M9", 158.080, 62.500], ["M9", 158.080, 112.500], ["M9", 208.080, 12.500], ["M9", 208.080, 62.500], ["M9", 208.080, 112.500]]
sources.VSS = [["M9", 41.580, 37.500], ["M9", 41.580, 87.500], ["M9", 41.580, 137.500], ["M9", 41.580, 187.500], ["M9", 41.580, 237.500], ["M9", 91.580, 37.500], ["M9", 91.580, 87.500], ["M9", 91.580, 137.500], ["M9", 91.580, 187.500], ["M9", 91.580, 237.500], ["M9", 141.580, 37.500], ["M9", 141.580, 87.500], ["M9", 191.580, 37.500], ["M9", 191.580, 87.500], ["M9", 241.580, 37.500], ["M9", 241.580, 87.500]]
