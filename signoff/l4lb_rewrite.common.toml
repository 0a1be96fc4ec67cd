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

# Feed points on the M9 straps under each 16 um bump pad, bumps 50 um apart on each rail (scripts/power_sources.py)
[power]
sources.VDD = [["M9", 7.500, 5.500], ["M9", 7.500, 7.500], ["M9", 7.500, 9.500], ["M9", 7.500, 11.500], ["M9", 7.500, 13.500], ["M9", 7.500, 15.500], ["M9", 7.500, 17.500], ["M9", 7.500, 19.500], ["M9", 17.500, 5.500], ["M9", 17.500, 7.500], ["M9", 17.500, 9.500], ["M9", 17.500, 11.500], ["M9", 17.500, 13.500], ["M9", 17.500, 15.500], ["M9", 17.500, 17.500], ["M9", 17.500, 19.500], ["M9", 7.500, 55.500], ["M9", 7.500, 57.500], ["M9", 7.500, 59.500], ["M9", 7.500, 61.500], ["M9", 7.500, 63.500], ["M9", 7.500, 65.500], ["M9", 7.500, 67.500], ["M9", 7.500, 69.500], ["M9", 17.500, 55.500], ["M9", 17.500, 57.500], ["M9", 17.500, 59.500], ["M9", 17.500, 61.500], ["M9", 17.500, 63.500], ["M9", 17.500, 65.500], ["M9", 17.500, 67.500], ["M9", 17.500, 69.500], ["M9", 7.500, 105.500], ["M9", 7.500, 107.500], ["M9", 7.500, 109.500], ["M9", 7.500, 111.500], ["M9", 7.500, 113.500], ["M9", 7.500, 115.500], ["M9", 7.500, 117.500], ["M9", 7.500, 119.500], ["M9", 17.500, 105.500], ["M9", 17.500, 107.500], ["M9", 17.500, 109.500], ["M9", 17.500, 111.500], ["M9", 17.500, 113.500], ["M9", 17.500, 115.500], ["M9", 17.500, 117.500], ["M9", 17.500, 119.500], ["M9", 7.500, 155.500], ["M9", 7.500, 157.500], ["M9", 7.500, 159.500], ["M9", 7.500, 161.500], ["M9", 7.500, 163.500], ["M9", 7.500, 165.500], ["M9", 7.500, 167.500], ["M9", 7.500, 169.500], ["M9", 17.500, 155.500], ["M9", 17.500, 157.500], ["M9", 17.500, 159.500], ["M9", 17.500, 161.500], ["M9", 17.500, 163.500], ["M9", 17.500, 165.500], ["M9", 17.500, 167.500], ["M9", 17.500, 169.500], ["M9", 7.500, 205.500], ["M9", 7.500, 207.500], ["M9", 7.500, 209.500], ["M9", 7.500, 211.500], ["M9", 7.500, 213.500], ["M9", 7.500, 215.500], ["M9", 7.500, 217.500], ["M9", 7.500, 219.500], ["M9", 17.500, 205.500], ["M9", 17.500, 207.500], ["M9", 17.500, 209.500], ["M9", 17.500, 211.500], ["M9", 17.500, 213.500], ["M9", 17.500, 215.500], ["M9", 17.500, 217.500], ["M9", 17.500, 219.500], ["M9", 57.500, 5.500], ["M9", 57.500, 7.500], ["M9", 57.500, 9.500], ["M9", 57.500, 11.500], ["M9", 57.500, 13.500], ["M9", 57.500, 15.500], ["M9", 57.500, 17.500], ["M9", 57.500, 19.500], ["M9", 67.500, 5.500], ["M9", 67.500, 7.500], ["M9", 67.500, 9.500], ["M9", 67.500, 11.500], ["M9", 67.500, 13.500], ["M9", 67.500, 15.500], ["M9", 67.500, 17.500], ["M9", 67.500, 19.500], ["M9", 57.500, 55.500], ["M9", 57.500, 57.500], ["M9", 57.500, 59.500], ["M9", 57.500, 61.500], ["M9", 57.500, 63.500], ["M9", 57.500, 65.500], ["M9", 57.500, 67.500], ["M9", 57.500, 69.500], ["M9", 67.500, 55.500], ["M9", 67.500, 57.500], ["M9", 67.500, 59.500], ["M9", 67.500, 61.500], ["M9", 67.500, 63.500], ["M9", 67.500, 65.500], ["M9", 67.500, 67.500], ["M9", 67.500, 69.500], ["M9", 57.500, 105.500], ["M9", 57.500, 107.500], ["M9", 57.500, 109.500], ["M9", 57.500, 111.500], ["M9", 57.500, 113.500], ["M9", 57.500, 115.500], ["M9", 57.500, 117.500], ["M9", 57.500, 119.500], ["M9", 67.500, 105.500], ["M9", 67.500, 107.500], ["M9", 67.500, 109.500], ["M9", 67.500, 111.500], ["M9", 67.500, 113.500], ["M9", 67.500, 115.500], ["M9", 67.500, 117.500], ["M9", 67.500, 119.500], ["M9", 57.500, 155.500], ["M9", 57.500, 157.500], ["M9", 57.500, 159.500], ["M9", 57.500, 161.500], ["M9", 57.500, 163.500], ["M9", 57.500, 165.500], ["M9", 57.500, 167.500], ["M9", 57.500, 169.500], ["M9", 67.500, 155.500], ["M9", 67.500, 157.500], ["M9", 67.500, 159.500], ["M9", 67.500, 161.500], ["M9", 67.500, 163.500], ["M9", 67.500, 165.500], ["M9", 67.500, 167.500], ["M9", 67.500, 169.500], ["M9", 57.500, 205.500], ["M9", 57.500, 207.500], ["M9", 57.500, 209.500], ["M9", 57.500, 211.500], ["M9", 57.500, 213.500], ["M9", 57.500, 215.500], ["M9", 57.500, 217.500], ["M9", 57.500, 219.500], ["M9", 67.500, 205.500], ["M9", 67.500, 207.500], ["M9", 67.500, 209.500], ["M9", 67.500, 211.500], ["M9", 67.500, 213.500], ["M9", 67.500, 215.500], ["M9", 67.500, 217.500], ["M9", 67.500, 219.500], ["M9", 107.500, 5.500], ["M9", 107.500, 7.500], ["M9", 107.500, 9.500], ["M9", 107.500, 11.500], ["M9", 107.500, 13.500], ["M9", 107.500, 15.500], ["M9", 107.500, 17.500], ["M9", 107.500, 19.500], ["M9", 117.500, 5.500], ["M9", 117.500, 7.500], ["M9", 117.500, 9.500], ["M9", 117.500, 11.500], ["M9", 117.500, 13.500], ["M9", 117.500, 15.500], ["M9", 117.500, 17.500], ["M9", 117.500, 19.500], ["M9", 107.500, 55.500], ["M9", 107.500, 57.500], ["M9", 107.500, 59.500], ["M9", 107.500, 61.500], ["M9", 107.500, 63.500], ["M9", 107.500, 65.500], ["M9", 107.500, 67.500], ["M9", 107.500, 69.500], ["M9", 117.500, 55.500], ["M9", 117.500, 57.500], ["M9", 117.500, 59.500], ["M9", 117.500, 61.500], ["M9", 117.500, 63.500], ["M9", 117.500, 65.500], ["M9", 117.500, 67.500], ["M9", 117.500, 69.500], ["M9", 107.500, 105.500], ["M9", 107.500, 107.500], ["M9", 107.500, 109.500], ["M9", 107.500, 111.500], ["M9", 107.500, 113.500], ["M9", 107.500, 115.500], ["M9", 107.500, 117.500], ["M9", 107.500, 119.500], ["M9", 117.500, 105.500], ["M9", 117.500, 107.500], ["M9", 117.500, 109.500], ["M9", 117.500, 111.500], ["M9", 117.500, 113.500], ["M9", 117.500, 115.500], ["M9", 117.500, 117.500], ["M9", 117.500, 119.500], ["M9", 107.500, 155.500], ["M9", 107.500, 157.500], ["M9", 107.500, 159.500], ["M9", 107.500, 161.500], ["M9", 107.500, 163.500], ["M9", 107.500, 165.500], ["M9", 107.500, 167.500], ["M9", 107.500, 169.500], ["M9", 117.500, 155.500], ["M9", 117.500, 157.500], ["M9", 117.500, 159.500], ["M9", 117.500, 161.500], ["M9", 117.500, 163.500], ["M9", 117.500, 165.500], ["M9", 117.500, 167.500], ["M9", 117.500, 169.500], ["M9", 107.500, 205.500], ["M9", 107.500, 207.500], ["M9", 107.500, 209.500], ["M9", 107.500, 211.500], ["M9", 107.500, 213.500], ["M9", 107.500, 215.500], ["M9", 107.500, 217.500], ["M9", 107.500, 219.500], ["M9", 117.500, 205.500], ["M9", 117.500, 207.500], ["M9", 117.500, 209.500], ["M9", 117.500, 211.500], ["M9", 117.500, 213.500], ["M9", 117.500, 215.500], ["M9", 117.500, 217.500], ["M9", 117.500, 219.500], ["M9", 157.500, 5.500], ["M9", 157.500, 7.500], ["M9", 157.500, 9.500], ["M9", 157.500, 11.500], ["M9", 157.500, 13.500], ["M9", 157.500, 15.500], ["M9", 157.500, 17.500], ["M9", 157.500, 19.500], ["M9", 167.500, 5.500], ["M9", 167.500, 7.500], ["M9", 167.500, 9.500], ["M9", 167.500, 11.500], ["M9", 167.500, 13.500], ["M9", 167.500, 15.500], ["M9", 167.500, 17.500], ["M9", 167.500, 19.500], ["M9", 157.500, 55.500], ["M9", 157.500, 57.500], ["M9", 157.500, 59.500], ["M9", 157.500, 61.500], ["M9", 157.500, 63.500], ["M9", 157.500, 65.500], ["M9", 157.500, 67.500], ["M9", 157.500, 69.500], ["M9", 167.500, 55.500], ["M9", 167.500, 57.500], ["M9", 167.500, 59.500], ["M9", 167.500, 61.500], ["M9", 167.500, 63.500], ["M9", 167.500, 65.500], ["M9", 167.500, 67.500], ["M9", 167.500, 69.500], ["M9", 157.500, 105.500], ["M9", 157.500, 107.500], ["M9", 157.500, 109.500], ["M9", 157.500, 111.500], ["M9", 157.500, 113.500], ["M9", 157.500, 115.500], ["M9", 157.500, 117.500], ["M9", 157.500, 119.500], ["M9", 167.500, 105.500], ["M9", 167.500, 107.500], ["M9", 167.500, 109.500], ["M9", 167.500, 111.500], ["M9", 167.500, 113.500], ["M9", 167.500, 115.500], ["M9", 167.500, 117.500], ["M9", 167.500, 119.500], ["M9", 207.500, 5.500], ["M9", 207.500, 7.500], ["M9", 207.500, 9.500], ["M9", 207.500, 11.500], ["M9", 207.500, 13.500], ["M9", 207.500, 15.500], ["M9", 207.500, 17.500], ["M9", 207.500, 19.500], ["M9", 217.500, 5.500], ["M9", 217.500, 7.500], ["M9", 217.500, 9.500], ["M9", 217.500, 11.500], ["M9", 217.500, 13.500], ["M9", 217.500, 15.500], ["M9", 217.500, 17.500], ["M9", 217.500, 19.500], ["M9", 207.500, 55.500], ["M9", 207.500, 57.500], ["M9", 207.500, 59.500], ["M9", 207.500, 61.500], ["M9", 207.500, 63.500], ["M9", 207.500, 65.500], ["M9", 207.500, 67.500], ["M9", 207.500, 69.500], ["M9", 217.500, 55.500], ["M9", 217.500, 57.500], ["M9", 217.500, 59.500], ["M9", 217.500, 61.500], ["M9", 217.500, 63.500], ["M9", 217.500, 65.500], ["M9", 217.500, 67.500], ["M9", 217.500, 69.500], ["M9", 207.500, 105.500], ["M9", 207.500, 107.500], ["M9", 207.500, 109.500], ["M9", 207.500, 111.500], ["M9", 207.500, 113.500], ["M9", 207.500, 115.500], ["M9", 207.500, 117.500], ["M9", 207.500, 119.500], ["M9", 217.500, 105.500], ["M9", 217.500, 107.500], ["M9", 217.500, 109.500], ["M9", 217.500, 111.500], ["M9", 217.500, 113.500], ["M9", 217.500, 115.500], ["M9", 217.500, 117.500], ["M9", 217.500, 119.500]]
sources.VSS = [["M9", 32.500, 30.500], ["M9", 32.500, 32.500], ["M9", 32.500, 34.500], ["M9", 32.500, 36.500], ["M9", 32.500, 38.500], ["M9", 32.500, 40.500], ["M9", 32.500, 42.500], ["M9", 32.500, 44.500], ["M9", 42.500, 30.500], ["M9", 42.500, 32.500], ["M9", 42.500, 34.500], ["M9", 42.500, 36.500], ["M9", 42.500, 38.500], ["M9", 42.500, 40.500], ["M9", 42.500, 42.500], ["M9", 42.500, 44.500], ["M9", 32.500, 80.500], ["M9", 32.500, 82.500], ["M9", 32.500, 84.500], ["M9", 32.500, 86.500], ["M9", 32.500, 88.500], ["M9", 32.500, 90.500], ["M9", 32.500, 92.500], ["M9", 32.500, 94.500], ["M9", 42.500, 80.500], ["M9", 42.500, 82.500], ["M9", 42.500, 84.500], ["M9", 42.500, 86.500], ["M9", 42.500, 88.500], ["M9", 42.500, 90.500], ["M9", 42.500, 92.500], ["M9", 42.500, 94.500], ["M9", 32.500, 130.500], ["M9", 32.500, 132.500], ["M9", 32.500, 134.500], ["M9", 32.500, 136.500], ["M9", 32.500, 138.500], ["M9", 32.500, 140.500], ["M9", 32.500, 142.500], ["M9", 32.500, 144.500], ["M9", 42.500, 130.500], ["M9", 42.500, 132.500], ["M9", 42.500, 134.500], ["M9", 42.500, 136.500], ["M9", 42.500, 138.500], ["M9", 42.500, 140.500], ["M9", 42.500, 142.500], ["M9", 42.500, 144.500], ["M9", 32.500, 180.500], ["M9", 32.500, 182.500], ["M9", 32.500, 184.500], ["M9", 32.500, 186.500], ["M9", 32.500, 188.500], ["M9", 32.500, 190.500], ["M9", 32.500, 192.500], ["M9", 32.500, 194.500], ["M9", 42.500, 180.500], ["M9", 42.500, 182.500], ["M9", 42.500, 184.500], ["M9", 42.500, 186.500], ["M9", 42.500, 188.500], ["M9", 42.500, 190.500], ["M9", 42.500, 192.500], ["M9", 42.500, 194.500], ["M9", 32.500, 230.500], ["M9", 32.500, 232.553], ["M9", 32.500, 234.606], ["M9", 32.500, 236.659], ["M9", 32.500, 238.713], ["M9", 32.500, 240.766], ["M9", 32.500, 242.819], ["M9", 42.500, 230.500], ["M9", 42.500, 232.553], ["M9", 42.500, 234.606], ["M9", 42.500, 236.659], ["M9", 42.500, 238.713], ["M9", 42.500, 240.766], ["M9", 42.500, 242.819], ["M9", 82.500, 30.500], ["M9", 82.500, 32.500], ["M9", 82.500, 34.500], ["M9", 82.500, 36.500], ["M9", 82.500, 38.500], ["M9", 82.500, 40.500], ["M9", 82.500, 42.500], ["M9", 82.500, 44.500], ["M9", 92.500, 30.500], ["M9", 92.500, 32.500], ["M9", 92.500, 34.500], ["M9", 92.500, 36.500], ["M9", 92.500, 38.500], ["M9", 92.500, 40.500], ["M9", 92.500, 42.500], ["M9", 92.500, 44.500], ["M9", 82.500, 80.500], ["M9", 82.500, 82.500], ["M9", 82.500, 84.500], ["M9", 82.500, 86.500], ["M9", 82.500, 88.500], ["M9", 82.500, 90.500], ["M9", 82.500, 92.500], ["M9", 82.500, 94.500], ["M9", 92.500, 80.500], ["M9", 92.500, 82.500], ["M9", 92.500, 84.500], ["M9", 92.500, 86.500], ["M9", 92.500, 88.500], ["M9", 92.500, 90.500], ["M9", 92.500, 92.500], ["M9", 92.500, 94.500], ["M9", 82.500, 130.500], ["M9", 82.500, 132.500], ["M9", 82.500, 134.500], ["M9", 82.500, 136.500], ["M9", 82.500, 138.500], ["M9", 82.500, 140.500], ["M9", 82.500, 142.500], ["M9", 82.500, 144.500], ["M9", 92.500, 130.500], ["M9", 92.500, 132.500], ["M9", 92.500, 134.500], ["M9", 92.500, 136.500], ["M9", 92.500, 138.500], ["M9", 92.500, 140.500], ["M9", 92.500, 142.500], ["M9", 92.500, 144.500], ["M9", 82.500, 180.500], ["M9", 82.500, 182.500], ["M9", 82.500, 184.500], ["M9", 82.500, 186.500], ["M9", 82.500, 188.500], ["M9", 82.500, 190.500], ["M9", 82.500, 192.500], ["M9", 82.500, 194.500], ["M9", 92.500, 180.500], ["M9", 92.500, 182.500], ["M9", 92.500, 184.500], ["M9", 92.500, 186.500], ["M9", 92.500, 188.500], ["M9", 92.500, 190.500], ["M9", 92.500, 192.500], ["M9", 92.500, 194.500], ["M9", 82.500, 230.500], ["M9", 82.500, 232.553], ["M9", 82.500, 234.606], ["M9", 82.500, 236.659], ["M9", 82.500, 238.713], ["M9", 82.500, 240.766], ["M9", 82.500, 242.819], ["M9", 92.500, 230.500], ["M9", 92.500, 232.553], ["M9", 92.500, 234.606], ["M9", 92.500, 236.659], ["M9", 92.500, 238.713], ["M9", 92.500, 240.766], ["M9", 92.500, 242.819], ["M9", 132.500, 30.500], ["M9", 132.500, 32.500], ["M9", 132.500, 34.500], ["M9", 132.500, 36.500], ["M9", 132.500, 38.500], ["M9", 132.500, 40.500], ["M9", 132.500, 42.500], ["M9", 132.500, 44.500], ["M9", 142.500, 30.500], ["M9", 142.500, 32.500], ["M9", 142.500, 34.500], ["M9", 142.500, 36.500], ["M9", 142.500, 38.500], ["M9", 142.500, 40.500], ["M9", 142.500, 42.500], ["M9", 142.500, 44.500], ["M9", 132.500, 80.500], ["M9", 132.500, 82.500], ["M9", 132.500, 84.500], ["M9", 132.500, 86.500], ["M9", 132.500, 88.500], ["M9", 132.500, 90.500], ["M9", 132.500, 92.500], ["M9", 132.500, 94.500], ["M9", 142.500, 80.500], ["M9", 142.500, 82.500], ["M9", 142.500, 84.500], ["M9", 142.500, 86.500], ["M9", 142.500, 88.500], ["M9", 142.500, 90.500], ["M9", 142.500, 92.500], ["M9", 142.500, 94.500], ["M9", 182.500, 30.500], ["M9", 182.500, 32.500], ["M9", 182.500, 34.500], ["M9", 182.500, 36.500], ["M9", 182.500, 38.500], ["M9", 182.500, 40.500], ["M9", 182.500, 42.500], ["M9", 182.500, 44.500], ["M9", 192.500, 30.500], ["M9", 192.500, 32.500], ["M9", 192.500, 34.500], ["M9", 192.500, 36.500], ["M9", 192.500, 38.500], ["M9", 192.500, 40.500], ["M9", 192.500, 42.500], ["M9", 192.500, 44.500], ["M9", 182.500, 80.500], ["M9", 182.500, 82.500], ["M9", 182.500, 84.500], ["M9", 182.500, 86.500], ["M9", 182.500, 88.500], ["M9", 182.500, 90.500], ["M9", 182.500, 92.500], ["M9", 182.500, 94.500], ["M9", 192.500, 80.500], ["M9", 192.500, 82.500], ["M9", 192.500, 84.500], ["M9", 192.500, 86.500], ["M9", 192.500, 88.500], ["M9", 192.500, 90.500], ["M9", 192.500, 92.500], ["M9", 192.500, 94.500], ["M9", 232.500, 30.500], ["M9", 232.500, 32.500], ["M9", 232.500, 34.500], ["M9", 232.500, 36.500], ["M9", 232.500, 38.500], ["M9", 232.500, 40.500], ["M9", 232.500, 42.500], ["M9", 232.500, 44.500], ["M9", 242.500, 30.500], ["M9", 242.500, 32.500], ["M9", 242.500, 34.500], ["M9", 242.500, 36.500], ["M9", 242.500, 38.500], ["M9", 242.500, 40.500], ["M9", 242.500, 42.500], ["M9", 242.500, 44.500], ["M9", 232.500, 80.500], ["M9", 232.500, 82.500], ["M9", 232.500, 84.500], ["M9", 232.500, 86.500], ["M9", 232.500, 88.500], ["M9", 232.500, 90.500], ["M9", 232.500, 92.500], ["M9", 232.500, 94.500], ["M9", 242.500, 80.500], ["M9", 242.500, 82.500], ["M9", 242.500, 84.500], ["M9", 242.500, 86.500], ["M9", 242.500, 88.500], ["M9", 242.500, 90.500], ["M9", 242.500, 92.500], ["M9", 242.500, 94.500]]
