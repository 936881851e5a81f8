include = "signoff/capstan_dru.limits.toml"
design = "designs/capstan_dru.json"
# The top is large: its timing audit did not finish within the default time-outs on a shared machine.
patience = 6

[files]
synth = "build/capstan_dru/synth/capstan_dru.v"
def = "build/capstan_dru/final/capstan_dru.def"
gds = "build/capstan_dru/final/capstan_dru.gds"

[[mode]]
name = "func"
sdc = ["constraints/capstan_dru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capstan_dru_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "dru_bank"
lef = "build/dru_bank/views/dru_bank.lef"
gds = "build/dru_bank/final/dru_bank.gds"
lib = { slow = "build/dru_bank/views/dru_bank_slow.lib", typical = "build/dru_bank/views/dru_bank_typical.lib", fast = "build/dru_bank/views/dru_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# PORT BUDGETS
# The locked limits give the functional budgets. Every port has the same driver and load, and shift mode keeps the
# functional budgets in picoseconds.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "ret*"
modes = ["shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

# Scan ports are timed at 10% of the clock of their chain; the clk chains' 0.083 ns is the tighter figure.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.083]
output_ns = [0.0, 0.083]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.g_config.cfg_ack", "u_ring.g_config.cfg_req", "u_ring.status_ack", "u_ring.status_req"]
reason = "four-phase request and acknowledge of the ring node's configuration and status transfers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first_stage"]
modes = ["func"]
reason = "asynchronous core reset input, synchronized for assertion and release alike"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.first_stage"]
modes = ["func"]
reason = "asynchronous ring reset input, synchronized for assertion and release alike"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_config.cfg_xfer"]
to = ["u_ring.cfg"]
reason = "configuration held in the transfer register while the request is high; the core copies it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_xfer"]
to = ["u_ring.status_copy"]
reason = "status values held in the transfer register while the request is high; the ring side copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_config.core_cfg_xfer"]
to = ["u_ring.g_config.core_configured"]
reason = "the core's cfg_valid travels with the status values and is copied with them"
