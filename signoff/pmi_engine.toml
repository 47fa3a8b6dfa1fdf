# Sign-off configuration of the PMI engine's base layout; the limits file is the specification's
include = "signoff/pmi_engine.limits.toml"
# design.json with the locked RTL and testbench patched by the register interface fix, written by make design
design = "build/fixed/design.json"

# CI judges the placed layout with -D layout_def=build/place/3_place.def
[vars]
layout_def = "build/final/pmi_engine.def"

[files]
synth = "build/synth/pmi_engine.v"
def = "$layout_def"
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

# Register writes carry no field above bit 19
[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the interface specification has a field above bit 19, so those write bits are ignored"

# Crossings between apb_clk and core_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_ack_q", "u_regs.snap_req_q", "u_regs.stat_ack_q", "u_regs.stat_req_q"]
reason = "four-phase handshake requests and acknowledges, each through a two-flop pmi_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stat_hold", "u_regs.perf_hold"]
to = ["u_regs.status_copy", "u_regs.perf_copy"]
reason = "status words held stable by the core while its request is up, copied when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_thresh", "u_regs.shadow_rank2"]
to = ["u_regs.cfg_thresh", "u_regs.cfg_rank2"]
reason = "configuration shadow held stable by the APB side until the core drops its request, taken when the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst_apb_sync.stages", "u_core_rst_sync.stages"]
reason = "the core reset is released through a two-flop synchronizer in each clock that sees it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_rst_sync.stages"]
reason = "the APB reset is released through a two-flop synchronizer"

# In this grade's netlist, with scan_mode held at 0, the crossing search takes core_rst_n to no register but
# its synchronizers (the 1.2 GHz netlist keeps a path through the scan bypass), so only apb_rst_n is listed.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["apb_rst_n"]
reason = "asserted asynchronously through the synchronizers' clear, so every register behind a synchronizer sees the reset fall at once; it is released only by the synchronizer's last stage, in the registers' own clock"

# The 1.125 GHz grade hands off the views of the macro clock gating ECO built on this layout
# (signoff/pmi_engine_eco.toml compares them); this layout has none of its own.

# Faults for the project's own checks
[[fault]]
name = "turned_macro"
build = "bash tests/faults/turn_macro.sh"
command = "make check_floorplan"
says = "FAIL u_eig1 R180 (planned R0)"
release = true
needs = ["build/synth/pmi_engine.v", "build/floorplan/2_floorplan.odb", "build/place/3_place.odb", "build/place/3_place.def"]

[[fault]]
name = "slvt_overshare"
build = "python3 tests/faults/slvt_swap.py build/final/pmi_engine.def 35"
command = "python3 scripts/check_vt_share.py build/final/pmi_engine.def"
says = "FAIL SLVT"
release = true
needs = ["build/final/pmi_engine.def"]

[[fault]]
name = "crossed_chains"
build = "python3 tests/faults/cross_chains.py build/final/pmi_engine.v build/place/place.log 2 5"
command = "make scan_sim SCAN_NETLIST=build/final/pmi_engine.v"
says = "SCAN FAIL: 2 of 9 chains"
release = true
needs = ["build/final/pmi_engine.v"]

[[fault]]
name = "egress_lost_reset"
patch = "tests/faults/egress_lost_reset.patch"
command = "make xcheck"
says = "m_axis_tvalid is x"
