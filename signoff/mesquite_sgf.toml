include = "signoff/mesquite_sgf.limits.toml"
design = "designs/mesquite_sgf.json"
patience = 4

[files]
synth = "build/mesquite_sgf/1_synth.v"
odb = "build/mesquite_sgf/6_final.odb"
gds = "build/mesquite_sgf/6_final.gds"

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
