include = "signoff/dru_bank.limits.toml"
design = "designs/dru_bank.json"

[files]
synth = "build/dru_bank/synth/dru_bank.v"
def = "build/dru_bank/final/dru_bank.def"
gds = "build/dru_bank/final/dru_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/dru_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dru_bank_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
