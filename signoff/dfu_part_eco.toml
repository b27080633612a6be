include = "signoff/dfu_part.limits.toml"
design = "designs/dfu_part_eco.json"

[files]
synth = "build/eco/part/synth/dfu_part.v"
def = "build/eco/part/zero/zero.def"
gds = "build/eco/part/dfu_part.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfu_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# PORT BUDGETS
# One set for all four instances, derived in the partition budget notes and
# moved once from flat timing.
[[timing.port]]
name = "pix_*"
input_ns = [-0.010, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cell_ready"
input_ns = [-0.060, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cell_valid", "cell_data*"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*", "rst_n", "part_id*", "scan_en", "scan_in*"]
input_ns = [-0.030, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["win_*", "scan_out*"]
output_ns = [-0.020, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ECO
# The clock gates of release 1.1 on the routed release 1.0 database, and the
# zero frame size mend on that
[frozen]
start = "build/part/route/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_macro_*"]
reason = "each window macro's clock buffer is replaced by the macro's two clock gates"

[[goal]]
figure = "power_mw"
max = 30.0
