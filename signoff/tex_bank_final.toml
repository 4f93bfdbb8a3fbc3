include = "signoff/tex_bank.limits.toml"
design = "designs/tex_bank_final.json"

[files]
synth = "build/final/tex_bank/synth.v"
def = "build/final/tex_bank/final.def"
gds = "build/final/tex_bank/tex_bank.gds"

# The final revision is laid out on the base's floorplan. The start is the base's grid database as DEF,
# without the base's netlist (make writes it as build/tex_bank/power.def), so that its placed cells are the
# memories and taps. M1 carries supply rails and also the signal wires' vias onto the cells' pins, so the bank
# has no supply-only layer here; the supply wiring on M1 to M5 is compared by make grid-check-bank-final.
[frozen]
start = "build/tex_bank/power.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the final revision keeps the base's outline, pins, memory placement, taps and power grid"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer to bypass; the port keeps the partition's test interface the same as the top's"

[[mode]]
name = "func"
sdc = ["constraints/tex_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tex_bank_capture.sdc"]

# the top's descriptor and border memories, for the bench that tests the bank where it stands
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# port budgets of the bank, derived from the top-level paths in doc/spec.rst
[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.784]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "adv_pop"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "adv_ready"
modes = ["func"]
output_ns = [0.0, 0.784]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "texel_*"
modes = ["func"]
output_ns = [0.0, 0.784]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "miss_ready"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "miss_*"
modes = ["func"]
output_ns = [0.0, 0.784]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

