include = "signoff/p2p_initiator.limits.toml"
design = "design.json"
# 115,000 cells at two corners take several times the default tools' time
patience = 3

[vars]
results = "build/flow/results/asap7/p2p_initiator/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["por_n", "rst_core_n", "rst_div2_n", "rst_div4_n"]
modes = ["func"]
stages = 3
reason = "Asynchronous reset inputs. Each enters only three-flop reset synchronizers, in the domains that it resets and, for rst_div2_n, on clk_core for the ec_req_ready hold-off."

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "Test controls, held by case analysis at 0 in func and at 1 in shift."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are replaced by scan flops after floorplan and stitched after global placement. The functional comparison holds both test controls low, which also holds the test input of each clock gate low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches that the scan stitching puts where a chain passes from one clock tree to another. They hold the last bit of the earlier tree for half a scan clock period."

[[allow]]
what = "constant_output"
names = ["fab_tx_sop", "fab_tx_eop"]
reason = "Every TLP that the block sends is one beat, so each beat is both the first and the last."

[[allow]]
what = "constant_output"
names = ["fab_tx_hdr[5]", "fab_tx_hdr[6]", "fab_tx_hdr[7]", "fab_tx_hdr[8]", "fab_tx_hdr[9]", "fab_tx_hdr[10]", "fab_tx_hdr[11]", "fab_tx_hdr[12]", "fab_tx_hdr[13]", "fab_tx_hdr[14]", "fab_tx_hdr[15]", "fab_tx_hdr[16]", "fab_tx_hdr[17]", "fab_tx_hdr[18]", "fab_tx_hdr[20]", "fab_tx_hdr[21]", "fab_tx_hdr[22]", "fab_tx_hdr[24]", "fab_tx_hdr[26]", "fab_tx_hdr[28]", "fab_tx_hdr[31]", "fab_tx_hdr[96]", "fab_tx_hdr[97]"]
reason = "Header fields that every TLP of the block sends as zero or one: the upper length bits (a TLP is at most 16 DW), attributes, TH, TD, EP, traffic class, the fixed format and type bits, and the reserved address bits [1:0] of the 4DW form."

[[allow]]
what = "constant_output"
names = ["ec_ntc_data[6]", "ec_ntc_data[7]", "ec_ntc_data[12]", "ec_ntc_data[13]", "ec_ntc_data[14]", "ec_ntc_data[15]", "ec_ntc_data[47]", "ec_ntc_data[51]", "ec_ntc_data[52]", "ec_ntc_data[53]", "ec_ntc_data[54]", "ec_ntc_data[55]", "ec_ntc_data[56]", "ec_ntc_data[57]", "ec_ntc_data[58]", "ec_ntc_data[59]", "ec_ntc_data[60]", "ec_ntc_data[61]", "ec_ntc_data[62]", "ec_ntc_data[63]", "ec_ntc_data[64]", "ec_ntc_data[65]", "ec_ntc_data[66]", "ec_ntc_data[67]", "ec_ntc_data[68]", "ec_ntc_data[69]", "ec_ntc_data[70]", "ec_ntc_data[71]", "ec_ntc_data[72]", "ec_ntc_data[73]", "ec_ntc_data[74]", "ec_ntc_data[75]", "ec_ntc_data[76]", "ec_ntc_data[77]", "ec_ntc_data[78]", "ec_ntc_data[79]", "ec_ntc_data[80]", "ec_ntc_data[81]", "ec_ntc_data[82]", "ec_ntc_data[83]", "ec_ntc_data[84]", "ec_ntc_data[85]", "ec_ntc_data[86]", "ec_ntc_data[87]", "ec_ntc_data[88]", "ec_ntc_data[89]", "ec_ntc_data[90]", "ec_ntc_data[91]", "ec_ntc_data[92]", "ec_ntc_data[93]", "ec_ntc_data[94]", "ec_ntc_data[95]", "ec_ntc_data[96]", "ec_ntc_data[97]", "ec_ntc_data[98]", "ec_ntc_data[99]", "ec_ntc_data[100]", "ec_ntc_data[101]", "ec_ntc_data[102]", "ec_ntc_data[103]", "ec_ntc_data[104]", "ec_ntc_data[105]", "ec_ntc_data[106]", "ec_ntc_data[107]", "ec_ntc_data[108]", "ec_ntc_data[109]", "ec_ntc_data[110]", "ec_ntc_data[111]", "ec_ntc_data[112]", "ec_ntc_data[113]", "ec_ntc_data[114]", "ec_ntc_data[115]", "ec_ntc_data[116]", "ec_ntc_data[117]", "ec_ntc_data[118]", "ec_ntc_data[119]", "ec_ntc_data[120]", "ec_ntc_data[121]", "ec_ntc_data[122]", "ec_ntc_data[123]", "ec_ntc_data[124]", "ec_ntc_data[125]", "ec_ntc_data[126]", "ec_ntc_data[127]"]
reason = "Notice bits that are zero by the notice format of the interface document, section Notices, and the status bits above the highest status code."

[[allow]]
what = "constant_output"
names = ["fab_rx_cr_type[2]"]
reason = "The receive side returns posted header, posted data and non-posted header credits only, whose type codes are below 4."

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "The register file answers OKAY or SLVERR only, never EXOKAY or DECERR."

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "Registers are 32-bit words, and a byte address within the word is ignored as the interface document states."

[[allow]]
what = "unread_input"
names = ["fab_rx_dwen"]
reason = "The receive side takes the valid dwords of a beat from the header's length and address, since the dword of a TLP sits at address bits [5:2] and its length fixes the rest."

[[allow]]
what = "unread_input"
names = ["fab_rx_hdr[10]", "fab_rx_hdr[11]", "fab_rx_hdr[12]", "fab_rx_hdr[13]", "fab_rx_hdr[14]", "fab_rx_hdr[15]", "fab_rx_hdr[16]", "fab_rx_hdr[17]", "fab_rx_hdr[18]", "fab_rx_hdr[20]", "fab_rx_hdr[21]", "fab_rx_hdr[22]", "fab_rx_hdr[32]", "fab_rx_hdr[33]", "fab_rx_hdr[34]", "fab_rx_hdr[35]", "fab_rx_hdr[36]", "fab_rx_hdr[37]", "fab_rx_hdr[38]", "fab_rx_hdr[39]", "fab_rx_hdr[96]", "fab_rx_hdr[97]"]
reason = "Received header fields that the block does not act on: attributes, TH, TD, EP, traffic class, the byte enables, which the block treats as all ones as the interface document states, and the reserved address bits [1:0] of the 4DW form."
