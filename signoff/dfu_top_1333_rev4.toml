include = ["signoff/dfu_top_1333.limits.toml", "signoff/dfu_top_sources.toml"]
design = "designs/dfu_top_1333_rev4.json"

# Release 1.7: the grade's full-mask revision, both levels from synthesis
# with release 1.6's function and ID 0x44465504, in build/b17.
[files]
synth = "build/b17/top/synth/dfu_top.v"
def = "build/b17/top/6_final.def"
gds = "build/b17/top/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "dfu_part"
lef = "build/b17/part/dfu_part.lef"
gds = "build/b17/part/dfu_part.gds"
lib = { slow = "build/b17/part/dfu_part_slow.lib", typical = "build/b17/part/dfu_part_typical.lib", fast = "build/b17/part/dfu_part_fast.lib" }
report = "build/signoff/dfu_part_1333_rev4/report.json"

# SCAN PORTS
# The specification gives none, so the tester has 40% of the main clock's
# period outside, in either mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# NETLIST
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte address bits 1:0 are ignored and no register field reaches above bit 27 (interface specification, register port and register map)"

# POWER
# The feed points, under the package bumps, are in a generated file.
[power]
macro_mw.fakeram_256x64 = 1.8

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dfu_top_1333_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfu_top_1333_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_part_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, through the partitions' chains; the RTL ties the partitions' scan inputs low, and with scan_en low each partition ignores them (its own equivalence holds scan_en at 0)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "raw main reset, into the main domain's reset synchronizer and the register domain's copy in u_reg_port"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "raw register-domain reset, into its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request$*"]
to = ["u_reg_bridge.u_request_sync.meta$*"]
reason = "four-phase request from the register domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge$*"]
to = ["u_reg_port.u_acknowledge_sync.meta$*"]
reason = "four-phase acknowledge from the main domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_addr*", "u_reg_port.request_write$*", "u_reg_port.request_wdata*"]
gated_by = ["u_reg_bridge.u_request_sync.q$*"]
reason = "address and write data held while the request is high, taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_hold*"]
gated_by = ["u_reg_port.u_acknowledge_sync.q$*"]
reason = "read data held while the acknowledge is high, taken when the synchronized acknowledge is seen"

# STREAM PORT REGISTERS
# The port registers are clocked by a branch of their own, about 28 ps ahead
# of the mean at SS, so that the stream inputs' hold at FF is bought by the
# clock rather than by hold buffers that cost 2.35 times as much at SS; the
# ready registers, whose inputs pass the look-ahead's gates, from a later
# leaf of the tree (specification, Release 1.7: full-mask revision, The
# stream inputs).
[[timing.offset]]
name = ["u_splat_in.beat_*", "u_back.u_depth.port_*", "u_splat_in.s_splat_tready*", "u_back.u_depth.s_depth_tready*"]
reason = "the stream port and ready registers are clocked apart for pin timing, the port registers from a branch ahead of the mean arrival and the ready registers from a later leaf (specification, Release 1.7, The stream inputs)"
