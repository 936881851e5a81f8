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

# PORT BUDGETS
# The partition's own budgets, from the specification's section Partition budgets. Every minimum is 0, so each
# level meets hold on its own.
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "prom_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "done_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "eg_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
