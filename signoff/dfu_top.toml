include = "signoff/dfu_top.limits.toml"
design = "designs/dfu_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfu_top_shift.sdc"]
