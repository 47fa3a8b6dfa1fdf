# Sign-off configuration of the PMI engine with spare cell clusters, a placement ECO on its macro clock gating layout
include = "signoff/pmi_engine.limits.toml"
design = "build/gating/design.json"

[vars]
layout_def = "build/spare/final/pmi_engine.def"

[files]
synth = "build/gating/synth/pmi_engine.v"
def = "$layout_def"
gds = "build/spare/final/pmi_engine.gds"

# The macro clock gating layout that the spares are placed on
[frozen]
start = "build/gating/final/pmi_engine.def"
keep = ["ports", "netlist", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["spare_*"]
reason = "the spare clusters and their tie nets are added at free sites with every placed cell locked; nothing else may change but the wires of the nets that the router moves round them"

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

# Hand-off views, rebuilt from the final layout by make handoff_views
[[rebuilt]]
committed = "views/pmi_engine.lef"
built = "build/spare/handoff/pmi_engine.lef"

[[rebuilt]]
committed = "views/pmi_engine_slow.lib"
built = "build/spare/handoff/pmi_engine_slow.lib"

[[rebuilt]]
committed = "views/pmi_engine_typ.lib"
built = "build/spare/handoff/pmi_engine_typ.lib"

[[rebuilt]]
committed = "views/pmi_engine_fast.lib"
built = "build/spare/handoff/pmi_engine_fast.lib"

[[rebuilt]]
committed = "views/pmi_engine_shift_slow.lib"
built = "build/spare/handoff/pmi_engine_shift_slow.lib"

[[rebuilt]]
committed = "views/pmi_engine_shift_typ.lib"
built = "build/spare/handoff/pmi_engine_shift_typ.lib"

[[rebuilt]]
committed = "views/pmi_engine_shift_fast.lib"
built = "build/spare/handoff/pmi_engine_shift_fast.lib"

[[rebuilt]]
committed = "views/pmi_engine_func_slow.sdc"
built = "build/spare/handoff/pmi_engine_func_slow.sdc"

[[rebuilt]]
committed = "views/pmi_engine_func_typ.sdc"
built = "build/spare/handoff/pmi_engine_func_typ.sdc"

[[rebuilt]]
committed = "views/pmi_engine_func_fast.sdc"
built = "build/spare/handoff/pmi_engine_func_fast.sdc"

[[rebuilt]]
committed = "views/pmi_engine_shift_slow.sdc"
built = "build/spare/handoff/pmi_engine_shift_slow.sdc"

[[rebuilt]]
committed = "views/pmi_engine_shift_typ.sdc"
built = "build/spare/handoff/pmi_engine_shift_typ.sdc"

[[rebuilt]]
committed = "views/pmi_engine_shift_fast.sdc"
built = "build/spare/handoff/pmi_engine_shift_fast.sdc"

[[rebuilt]]
committed = "views/pmi_engine_north_pins.txt"
built = "build/spare/handoff/pmi_engine_north_pins.txt"

# Power on the workload at TT, predicted before the spare layout's sign-off (make spare_power): the gating
# layout's measured 44.95 mW in all and 34.76 mW in the nine SRAMs, and the 59 clusters' leakage in their tied
# state from the TT Liberty, 1.2 uW, which the spares add since they never switch. The bounds are 1% each side.
[[goal]]
figure = "power_mw"
min = 44.503
max = 45.402

[[goal]]
figure = "macro_power_mw"
min = 34.416
max = 35.111

# Faults for the spare layout's own checks and its hand-off
[[fault]]
name = "moved_start_cell"
build = "python3 tests/faults/move_cell.py build/spare/final/pmi_engine.def _097315_ 2"
fails = "frozen"
release = true
needs = ["build/gating/final/pmi_engine.def", "build/spare/final/pmi_engine.def"]

[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/connect_spare_output.py build/spare/final/pmi_engine.def 00"
fails = "frozen"
release = true
needs = ["build/gating/final/pmi_engine.def", "build/spare/final/pmi_engine.def"]

[[fault]]
name = "cluster_removed"
build = "python3 tests/faults/remove_cluster.py build/spare/final/pmi_engine.def 02"
command = "python3 scripts/check_spares.py build/spare/final/pmi_engine.def"
says = "FAIL reach"
release = true
needs = ["build/spare/final/pmi_engine.def"]

[[fault]]
name = "spare_input_open"
build = "python3 tests/faults/open_spare_input.py build/spare/final/pmi_engine.def 00"
command = "python3 scripts/check_spares.py build/spare/final/pmi_engine.def"
says = "FAIL tie nets"
release = true
needs = ["build/spare/final/pmi_engine.def"]

[[fault]]
name = "slvt_overshare"
build = "python3 tests/faults/slvt_swap.py build/spare/final/pmi_engine.def 35"
command = "python3 scripts/check_vt_share.py build/spare/final/pmi_engine.def"
says = "FAIL SLVT"
release = true
needs = ["build/spare/final/pmi_engine.def"]

[[fault]]
name = "crossed_chains"
build = "python3 tests/faults/cross_chains.py build/spare/final/pmi_engine.v build/place/place.log 2 5"
command = "make scan_sim SCAN_NETLIST=build/spare/final/pmi_engine.v"
says = "SCAN FAIL: 2 of 9 chains"
release = true
needs = ["build/spare/final/pmi_engine.v"]

[[fault]]
name = "swapped_reference"
build = "python3 tests/faults/swap_reference.py build/spare/handoff/pmi_engine_func_slow.sdc build/spare/handoff/pmi_engine_func_fast.sdc"
command = "make check_handoff_sdc VARIANT=spare HANDOFF_CHECK_MODE=func HANDOFF_CHECK_CORNER=slow"
says = "FAIL hand-off timing against constraints"
needs = ["build/spare/final/pmi_engine.v", "build/spare/handoff/work/pmi_engine.spef",
         "build/spare/handoff/pmi_engine_func_slow.sdc", "build/spare/handoff/pmi_engine_func_fast.sdc",
         "build/spare/handoff/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "build/spare/handoff/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"]

[[fault]]
name = "moved_arc"
build = "python3 tests/faults/move_arc.py build/spare/handoff/pmi_engine_slow.lib apb_paddr[0] 2"
command = "make check_handoff_view VARIANT=spare HANDOFF_CHECK_MODE=func HANDOFF_CHECK_CORNER=slow"
says = "FAIL Liberty port arcs against the netlist"
needs = ["build/spare/final/pmi_engine.v", "build/spare/handoff/work/pmi_engine.v", "build/spare/handoff/work/pmi_engine.spef",
         "build/spare/handoff/pmi_engine_func_slow.sdc", "build/spare/handoff/pmi_engine_slow.lib",
         "build/spare/handoff/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "build/spare/handoff/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"]

[[fault]]
name = "moved_width"
build = "python3 tests/faults/move_arc.py build/spare/handoff/pmi_engine_slow.lib core_clk 2 width"
command = "make check_handoff_view VARIANT=spare HANDOFF_CHECK_MODE=func HANDOFF_CHECK_CORNER=slow"
says = "FAIL pulse width against the netlist"
needs = ["build/spare/final/pmi_engine.v", "build/spare/handoff/work/pmi_engine.v", "build/spare/handoff/work/pmi_engine.spef",
         "build/spare/handoff/pmi_engine_func_slow.sdc", "build/spare/handoff/pmi_engine_slow.lib",
         "build/spare/handoff/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "build/spare/handoff/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"]
