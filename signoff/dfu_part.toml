include = "signoff/dfu_part.limits.toml"
design = "designs/dfu_part.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/common.sdc", "constraints/dfu_part_budgets.sdc", "constraints/dfu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/common.sdc", "constraints/dfu_part_budgets.sdc", "constraints/dfu_part_shift.sdc"]
