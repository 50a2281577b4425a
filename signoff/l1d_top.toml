# -----------------------------------------------------------------------------
# l1d_top.toml
# Sign-off configuration of the l1d_top level
# -----------------------------------------------------------------------------

include = "signoff/l1d_top.limits.toml"
design = "design.json"

[files]
synth = "build/l1d_top/1_synth.v"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/l1d_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/l1d_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_top_shift.sdc"]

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

# -----------------------------------------------------------------------------
# Workload for power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
