# Kanab-KGEN with the zeroization ECO: the patched sources and the ECO database
include = "signoff/kgen_eco.limits.toml"
design = "build/eco/src/design.json"

# a flat block of about 120,000 cells: every tool gets three times its default time
patience = 3

# ctrl_clk is divided outside from the same root, rising with every second core_clk edge
related_clocks = [["core_clk", "ctrl_clk"]]

# ECO layout outputs, and the frozen routed layout they start from; -D layout=FOLDER judges a copy
[vars]
layout = "build/eco/backend"
frozen = "build/backend"

[files]
synth = "build/eco/syn/kgen.v"
def = "$layout/kgen.def"
gds = "$layout/kgen.gds"

# macros, with the bench's simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco/src/tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["build/eco/src/tb/models/fakeram7_64x21.sv"]

# modes: the flow reads constraints/flow.sdc with scan_en free; sign-off holds each mode by case analysis
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports, which the limits leave without a budget: the tester's 40% of the period in and out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous outside the block and each enters a two-stage synchronizer in its own domain"


# control port bits that no register field uses
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word-aligned (address bits 1:0 are ignored), no writable field lies above bit 2, and only the lowest byte lane holds writable bits"

# the frozen routed layout that the ECO starts from
[frozen]
start = "$frozen/kgen.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_zeroizer.*", "eco_clock_leaf_*"]
reason = "the zeroizer's registers are new, and they hang in groups of at most 16 on new leaf buffers, each a copy of the nearest frozen leaf buffer driven from that buffer's own input net"

# zeroization bound after every candidate and core reset: the workload run's figure, and the worst
# over every run, whose zeroization cases each print their own
[[goal]]
figure = "bench_zeroize_cycles"
max = 2100

[[goal]]
figure = "bench_max_zeroize_cycles"
max = 2100

# power over the key alone, as in the frozen workload run: the zeroization cases that the ECO's bench
# runs after it have far less activity and would dilute the figure
[power]
from_ns = "key_start_ns"
to_ns = "key_end_ns"
