# The 1333 MHz speed grade: the function of release 1.4 at 750 ps, in release 1.1's
# footprint; every other bar as for the 1.06 GHz design.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 13057
