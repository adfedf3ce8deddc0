include = ["signoff/mesquite_sgf.limits.toml", "signoff/mesquite_sgf.sources.toml"]
design = "designs/mesquite_sgf.json"
patience = 4
# The tester drives the four group clocks from one source with one waveform in capture, and
# pulses one group per capture cycle, so the capture SDC times them together.
related_clocks = [["test_clk0", "test_clk1"], ["test_clk0", "test_clk2"], ["test_clk0", "test_clk3"]]

[files]
synth = "build/mesquite_sgf/1_synth.v"
odb = "build/mesquite_sgf/6_final.odb"
gds = "build/mesquite_sgf/6_final.gds"

# scan chains are stitched after placement; the RTL declares the ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, so the final netlist rewires scan_in and scan_out, and the banks' scan inputs, which the synthesised netlist ties low, join the chains; with scan_en low a bank ignores its scan inputs"

[[mode]]
name = "func"
sdc = ["constraints/mesquite_sgf/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mesquite_sgf/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mesquite_sgf/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "sgf_bank"
lef = "build/sgf_bank/views/sgf_bank.lef"
gds = "build/sgf_bank/6_final.gds"
lib = { slow = "build/sgf_bank/views/sgf_bank_ss.lib", fast = "build/sgf_bank/views/sgf_bank_ff.lib", typical = "build/sgf_bank/views/sgf_bank_tt.lib" }

# port budgets of the implementation, derived in the constraints document
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[timing.port]]
name = "commit_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "squash_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

# The register block decodes HTRANS[1] alone (IDLE and BUSY both hold it low), ignores HBURST
# and HPROT, and its one writable register (CONTROL) takes bit 0 of HWDATA.
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]", "ahb_wdata[1]", "ahb_wdata[2]", "ahb_wdata[3]", "ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "AHB-Lite inputs that the register map does not use: transfer attributes and the write data above the CONTROL bit"

# Read data bits that no register drives: CONFIG reads the constants 4, 8, 4 and 8 in its four
# bytes, STATUS uses bits 0 to 2 and 8 to 15, and CONTROL bit 0.
[[allow]]
what = "constant_output"
names = ["ahb_rdata[3]", "ahb_rdata[4]", "ahb_rdata[5]", "ahb_rdata[6]", "ahb_rdata[7]", "ahb_rdata[16]", "ahb_rdata[17]", "ahb_rdata[19]", "ahb_rdata[20]", "ahb_rdata[21]", "ahb_rdata[22]", "ahb_rdata[23]", "ahb_rdata[24]", "ahb_rdata[25]", "ahb_rdata[26]", "ahb_rdata[28]", "ahb_rdata[29]", "ahb_rdata[30]", "ahb_rdata[31]"]
reason = "bits of the register map that are constant zero in every register"

# Each bank chain enters its bank through a lockup latch on the bank's clock (scan_stitch.tcl)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the banks' scan inputs, open while the clock is low, so that a scan bit from the port holds through the high phase while the bank's later-clocked first flop takes the previous one"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_busy_reg", "core_done_reg", "core_fail_reg", "u_regs.g_bank_fail[*].u_bank_fail_sync.d_reg"]
reason = "MBIST status levels of the core clock, each changed at most twice in a run, into two-flop synchronisers on hclk that the fabric reset leaves running. Done is set only while the request stands, four core cycles after the fail bits, and stays up for at least three core cycles (3.75 ns, so that it spans an hclk edge) and until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_request_reg"]
reason = "the MBIST request level of the register block into a two-flop synchroniser on the core clock. It changes only on a CONTROL write or a fabric reset, so each level lasts at least one hclk period (2.0 ns, longer than a core period). The controller reads it as a level, to start a run and, when the run ends, to give or withhold done"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_test_ctrl.u_core_reset_sync.meta_reg"]
reason = "the core reset is asynchronous at the pin and enters its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_test_ctrl.u_fabric_reset_sync.meta_reg"]
reason = "the fabric reset is asynchronous at the pin and enters its own two-flop synchroniser"

# In mission mode scan_en is low, so every scan-data input is deselected and the scan inputs,
# whose setup is cut in func, carry nothing that a register takes. In capture and shift they are
# timed against the group clocks.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are idle in mission mode: scan_en low deselects the scan-data input of every flop, and the lockup latches at the banks' scan inputs feed only those inputs"
