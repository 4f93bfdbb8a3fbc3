kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 1.2
fakeregfile_64x64 = 0.5
fakeram7_64x28 = 0.2

# outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 15554
