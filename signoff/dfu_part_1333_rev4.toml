include = "signoff/dfu_part_1333.limits.toml"
design = "designs/dfu_part_1333_rev4.json"

# Release 1.7: the grade's full-mask revision, both levels from synthesis
# with release 1.6's function and ID 0x44465504, in build/b17.
[files]
synth = "build/b17/part/synth/dfu_part.v"
def = "build/b17/part/route/route.def"
gds = "build/b17/part/dfu_part.gds"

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
