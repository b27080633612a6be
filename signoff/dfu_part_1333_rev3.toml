include = "signoff/dfu_part_1333.limits.toml"
design = "designs/dfu_part_1333_rev3.json"

# Release 1.6: release 1.5's routed partition changed in metal only.
# Equivalence compares the final layout with the changed RTL's synthesized
# netlist, which is not laid out.
[files]
synth = "build/b16/part/synth/dfu_part.v"
def = "build/b16/part_eco/6_final.def"
gds = "build/b16/part_eco/dfu_part.gds"

# THE METAL CHANGE
# Against release 1.5's final partition as its flow builds it from a clean
# checkout. The change's masks are M1 (via landings) to M4 with V1 to V3:
# three of the freed quotient pins are reached from M4. Every other layer and
# the base layers stay as made.
[frozen]
start = "build/b15/part/route/route.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.6 is a metal-only change on release 1.5's routed partition (the specification, Release 1.6)"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfu_part_1333_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfu_part_1333_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# PORT BUDGETS
# The grade's one set for all four instances, as constraints/dfu_part_1333_budgets.sdc
# gives it (specification, Release 1.5: 1333 MHz grade, Budgets).
[[timing.port]]
name = "pix_*"
input_ns = [-0.010, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cell_ready"
input_ns = [-0.060, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cell_valid", "cell_data*"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*", "rst_n", "part_id*", "scan_en", "scan_in*"]
input_ns = [-0.030, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["win_*", "scan_out*"]
output_ns = [-0.040, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER
# The workload at 1333 MHz, on the macro model as in release 1.1; the
# 1200 MHz grade's bar, kept
[[goal]]
figure = "power_mw"
max = 20.0
