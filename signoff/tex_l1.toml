include = "signoff/tex_l1.limits.toml"
design = "designs/tex_l1.json"

[files]
synth = "build/tex_l1/synth.v"
def = "build/tex_l1/detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/tex_l1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_l1_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tex_l1_capture.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "tex_bank"
lef = "build/tex_bank/tex_bank.lef"
gds = "build/tex_bank/tex_bank.gds"
lib = { slow = "build/tex_bank/tex_bank_slow.lib", fast = "build/tex_bank/tex_bank_fast.lib", typical = "build/tex_bank/tex_bank_typical.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_reset.ring_core_rst_n"]
modes = ["func"]
reason = "request and acknowledge of the ring access handshake, and the core reset state seen in the ring domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asynchronous assert, synchronized in each domain that they reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write", "u_ring.access_register", "u_ring.access_data", "u_ring.core_data", "u_ring.access_aborted"]
modes = ["func"]
reason = "access fields held stable by the four-phase handshake and loaded only on the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# scan ports carry no data in functional mode; the banks' chains cross the die behind them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clocks, resets and test controls in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# test modes: every port has 2 ns on each side of the 10 ns test clock
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
