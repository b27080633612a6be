include = "signoff/dfu_top.limits.toml"
design = "designs/dfu_top.json"

[files]
synth = "build/top/synth/dfu_top.v"
def = "build/top/3_place.def"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "dfu_part"
lef = "build/part/dfu_part.lef"
lib = { slow = "build/part/dfu_part_slow.lib", typical = "build/part/dfu_part_typical.lib", fast = "build/part/dfu_part_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dfu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
