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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, so the final netlist rewires scan_in and scan_out"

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_busy_reg", "core_done_reg", "core_fail_reg", "u_regs.g_bank_fail[*].u_bank_fail_sync.d_reg"]
reason = "MBIST status levels of the core clock, held until the next start, into two-flop synchronisers on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_request_reg"]
reason = "the MBIST request level of the register block, held until the status shows done, into a two-flop synchroniser on the core clock"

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
