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
# level meets hold on its own. Shift mode keeps the functional budgets in picoseconds.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cmd_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "cand_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "prom_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "done_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "eg_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

# Scan ports are timed at 40% of the clock of their chain; the clk chains' 0.333 ns is the tighter figure.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's resets arrive already synchronized by the top, so it has no synchronizer to hold; the port stays so that both levels share one test interface"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_ack", "u_ring.status_req"]
reason = "status handshake of the ring node, four-phase request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_xfer"]
to = ["u_ring.status_copy"]
reason = "status values held in the transfer register while the request is high; the ring side copies them when the synchronized request rises"
