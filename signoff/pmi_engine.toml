# Sign-off configuration of the PMI engine; the limits file is the specification's
include = "signoff/pmi_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pmi_engine.v"
def = "build/final/pmi_engine.def"
gds = "build/final/pmi_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmi_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmi_engine_shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# The layout uses a copy of this LEF whose supply stripes keep clear of the pin edge (flow/flow.mk)
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]
lef = "build/macros/fakeregfile_128x64.lef"

# Scan chains are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by placement after the floorplan"

# The sustained workload gives the activity for power and drop
[power]
workload = "test=workload"
