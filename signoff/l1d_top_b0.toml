# -----------------------------------------------------------------------------
# l1d_top_b0.toml
# Sign-off configuration of the l1d_top B0 revision
# -----------------------------------------------------------------------------

include = "signoff/l1d_top_b0.limits.toml"
design = "design.json"

# The top holds four routed partitions: every tool's time-out is tripled.
patience = 3

# A build folder other than build/ is given by -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/l1d_top/1_synth.v"
odb = "$build/l1d_top_b0/6_final.odb"
gds = "$build/l1d_top_b0/6_final.gds"

# -----------------------------------------------------------------------------
# ECO from A0
# -----------------------------------------------------------------------------

# The edit resizes a clock buffer only where a clock net is over the limit
# and all its loads are buffers of one cell, or gives a slow clock net's
# driver the next larger cell in rounds 4 and 5. No round of the B0 edit
# of top-route-17 (top-b0-9) mends a clock net (its change lists name no
# clock cell), so nothing is excepted.
[frozen]
start = "$build/l1d_top/6_final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
except = []
reason = "no clock cell is excepted: no round of the B0 edit of top-route-17 mends a clock net, so every clock cell keeps its master, place and connections"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/l1d_top_func.sdc", "constraints/l1d_top_b0.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/l1d_top_capture.sdc", "constraints/l1d_top_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_top_shift.sdc", "constraints/l1d_top_b0.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The bank partition at B0. Its abstract and timing models come from the
# partition's B0 database, one corner a session (make b0-abstract).
[[macro]]
name = "l1d_bank"
lef = "$build/l1d_bank_b0/views/l1d_bank.lef"
gds = "$build/l1d_bank_b0/6_final.gds"
lib = { slow = "$build/l1d_bank_b0/views/l1d_bank_ss.lib", typical = "$build/l1d_bank_b0/views/l1d_bank_tt.lib", fast = "$build/l1d_bank_b0/views/l1d_bank_ff.lib" }
# The partition's B0 GDS is judged by its own B0 run, whose folder is named
# after its configuration, not after the cell (levels looks for the cell's
# name under build/signoff otherwise, and finds A0's run there).
report = "$build/signoff/l1d_bank_b0/report.json"

# -----------------------------------------------------------------------------
# Workload for power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The top's own four chains are stitched after placement, so the synthesized
# netlist has scan_in[3:0] unread and scan_out[3:0] tied low, and is compared
# with the layout in functional mode only. The partitions' chains are wired
# in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "four top scan chains are stitched by placement after detailed placement"

# -----------------------------------------------------------------------------
# Reset crossing
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled by the two-flop synchronizer in l1d_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the synchronizer, and the tester drives rst_n as a timed input"

# Bit 1 of each partition's ret_status is tied low. A constant output has no
# arc in the partition's timing model, so the top reads it as unclocked.
[[crossing]]
scheme = "static"
from = ["u_bank*.ret_status"]
reason = "ret_status[1] of each partition is tied low: the status field has two codes, DATA and STORE_ACK"

# Outside shift mode the SDC makes setup from the scan inputs a false path
# (each partition's scan muxes, with scan_en held low, deselect them), so the
# command reads scan_in as asynchronous. The top's own chains are cut off by
# scan_en's case analysis; the partitions' chains are not, since a partition's
# timing model keeps its scan_in arcs.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func", "capture"]
reason = "scan_en is held low outside shift mode, so no flop takes scan_in; its setup is a false path there (SDC, scan ports) and its hold is still timed"

# -----------------------------------------------------------------------------
# Unread inputs
# -----------------------------------------------------------------------------

# The prefetcher reads PC[20:2] only: bits 9:2 give the history set and bits
# 20:10 its tag (plan, section 1.2), and instructions are four bytes apart.
[[allow]]
what = "unread_input"
names = ["lsu_req0_pc", "lsu_req1_pc", "lsu_req2_pc", "lsu_req3_pc"]
reason = "the history set and tag use PC[20:2]; PC[1:0] and PC[31:21] are not read"

# -----------------------------------------------------------------------------
# Ports outside the locked budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports keep the load-store budgets outside shift mode, where the SDC
# checks only their hold (setup is a false path there, with its reason).
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
