include = "signoff/sgf_bank.limits.toml"
design = "designs/sgf_bank.json"
patience = 2

[files]
synth = "build/sgf_bank/1_synth.v"
odb = "build/sgf_bank/6_final.odb"
gds = "build/sgf_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgf_bank/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sgf_bank/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgf_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
