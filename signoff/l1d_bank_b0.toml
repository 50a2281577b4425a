# -----------------------------------------------------------------------------
# l1d_bank_b0.toml
# Sign-off configuration of the l1d_bank B0 revision
# -----------------------------------------------------------------------------

include = "signoff/l1d_bank_b0.limits.toml"
design = "designs/l1d_bank.json"

# A build folder other than build/ is given by -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/l1d_bank/1_synth.v"
odb = "$build/l1d_bank_b0/6_final.odb"
gds = "$build/l1d_bank_b0/6_final.gds"

# -----------------------------------------------------------------------------
# ECO from A0
# -----------------------------------------------------------------------------

[frozen]
start = "$build/l1d_bank/6_final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
except = []
reason = "no clock cell is excepted: no round of the B0 edit of bank-route-6 mends a clock net, so every clock cell keeps its master, place and connections"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/l1d_bank_func.sdc", "constraints/l1d_bank_b0.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/l1d_bank_capture.sdc", "constraints/l1d_bank_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank_shift.sdc", "constraints/l1d_bank_b0.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# The history SRAMs belong to the top, which the bench simulates around the bank.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[power]
workload = "test=workload"

# ret_status carries two codes (DATA, STORE_ACK) in two bits, so bit 1 is
# always 0.
[[allow]]
what = "constant_output"
names = ["ret_status[1]"]
reason = "the status field has two codes, DATA and STORE_ACK, and bit 1 is reserved"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The chains are stitched after placement, so the synthesized netlist has
# the scan ports unconnected (scan_out tied low) and is compared with the
# layout in functional mode only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "four scan chains are stitched by placement after detailed placement"

# -----------------------------------------------------------------------------
# Port budgets, derived from the top's
# -----------------------------------------------------------------------------

# The clock pin is driven like the others, by the top's last tree buffer.
[[timing.port]]
name = "clk"
modes = ["func", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Tag SRAM read address and enable go from the pins straight to the macros.
[[timing.port]]
name = "req_set*"
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "req_valid"
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "req_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "inv_all"
modes = ["func", "capture"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fill_data*"
modes = ["func", "capture"]
input_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fetch_credit"
modes = ["func", "capture"]
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func", "capture"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ret_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "credit"
modes = ["func", "capture"]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "replay_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "evict_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fetch_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.690]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
