# Sign-off settings shared by every database. The modes stand in each database's configuration or in
# signoff/l4lb_rewrite.modes.toml, since included tables add up and never override.

# Transition limit of the SDC, held by the sign-off timing checks
[timing]
max_slew_ns = 0.150

# Scan ports in functional mode, 180 ps outside in both grades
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

# Inputs that the interface leaves unread on purpose
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the interface ignores the byte address bits"

[[allow]]
what = "unread_input"
names = ["in_desc[0]", "in_desc[1]", "in_desc[2]", "in_desc[3]", "in_desc[4]", "in_desc[5]", "in_desc[6]", "in_desc[7]", "in_desc[8]", "in_desc[9]", "in_desc[10]", "in_desc[11]", "in_desc[12]", "in_desc[13]", "in_desc[14]", "in_desc[15]", "in_desc[16]", "in_desc[17]", "in_desc[18]", "in_desc[19]", "in_desc[20]", "in_desc[21]", "in_desc[22]", "in_desc[23]", "in_desc[24]", "in_desc[25]", "in_desc[26]", "in_desc[27]", "in_desc[28]", "in_desc[29]", "in_desc[30]", "in_desc[31]", "in_desc[32]", "in_desc[33]", "in_desc[34]", "in_desc[35]", "in_desc[36]", "in_desc[37]", "in_desc[38]", "in_desc[39]", "in_desc[40]", "in_desc[41]", "in_desc[42]", "in_desc[43]", "in_desc[44]", "in_desc[45]", "in_desc[46]", "in_desc[47]", "in_desc[48]", "in_desc[49]", "in_desc[50]", "in_desc[51]", "in_desc[52]", "in_desc[53]", "in_desc[54]", "in_desc[55]", "in_desc[56]", "in_desc[57]", "in_desc[58]", "in_desc[59]", "in_desc[60]", "in_desc[61]", "in_desc[62]", "in_desc[63]", "in_desc[64]", "in_desc[65]", "in_desc[66]", "in_desc[67]"]
reason = "descriptor bits 67 to 0 are reserved by the interface and carry nothing the block uses"

# Resets are synchronized into their own domains in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each shifted into its own domain by a reset synchronizer"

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
