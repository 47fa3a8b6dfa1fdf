# Sign-off configuration of the 1.2 GHz grade with macro clock gating, a functional ECO on its base layout
include = "signoff/pmi_engine_1200.limits.toml"
design = "build/1200/gating/design.json"

[vars]
layout_def = "build/1200/gating/final/pmi_engine.def"

[files]
synth = "build/1200/gating/synth/pmi_engine.v"
def = "$layout_def"
gds = "build/1200/gating/final/pmi_engine.gds"

# The base 1.2 GHz layout that the ECO starts from
[frozen]
start = "build/1200/final/pmi_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_cov_sb0_u_macro_clk*",   # macro clock buffer replaced by u_cov_sb0_clk_gate
  "u_cov_sb1_u_macro_clk*",   # macro clock buffer replaced by u_cov_sb1_clk_gate
  "u_cov_wb0_u_macro_clk*",   # macro clock buffer replaced by u_cov_wb0_clk_gate
  "u_cov_wb1_u_macro_clk*",   # macro clock buffer replaced by u_cov_wb1_clk_gate
  "u_eig0_u_macro_clk*",      # macro clock buffer replaced by u_eig0_clk_gate
  "u_eig1_u_macro_clk*",      # macro clock buffer replaced by u_eig1_clk_gate
  "u_eig2_u_macro_clk*",      # macro clock buffer replaced by u_eig2_clk_gate
  "u_est_buf_u_macro_clk*",   # macro clock buffer replaced by u_est_buf_rclk_gate and u_est_buf_wclk_gate
  "u_iter_u_macro_clk*",      # macro clock buffer replaced by u_iter_rclk_gate and u_iter_wclk_gate
]
reason = "the ECO gates the macro clock pins on the base layout and keeps its ports, pins, outline and placement; the nine macro clock buffers are replaced by the eleven gates"

[[mode]]
name = "func"
sdc = ["constraints/pmi_engine_func.sdc"]
vars = { PMI_GRADE = "1200" }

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
lef = "build/1200/macros/fakeregfile_128x64.lef"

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

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["apb_rst_n", "core_rst_n"]
reason = "asserted asynchronously through the synchronizers' clear, so every register behind a synchronizer sees the reset fall at once; it is released only by the synchronizer's last stage, in the registers' own clock"


# Power on the workload at TT, predicted before the ECO's sign-off from each macro clock pin's enabled
# cycles in the workload and the views' clock energy (make macro_clock_power GRADE=1200): 48.24 mW in all
# and 37.07 mW in the nine SRAMs, against 77.77 and 66.44 mW on the base layout. The model gives each macro's
# base figure within 0.001%, and its own terms move the total by +0.09 to -0.13 mW; the bounds are 2%
# each side, the record's tolerance, for what it leaves out (the hold repair and the rerouted wires).
[[goal]]
figure = "power_mw"
min = 47.28
max = 49.2

[[goal]]
figure = "macro_power_mw"
min = 36.33
max = 37.81

# Faults for the ECO's own checks and its hand-off
[[fault]]
name = "moved_start_cell"
build = "python3 tests/faults/move_cell.py build/1200/gating/final/pmi_engine.def _093211_ 2"
fails = "frozen"
release = true
needs = ["build/1200/final/pmi_engine.def", "build/1200/gating/final/pmi_engine.def"]

[[fault]]
name = "macro_gate_write_enable"
patch = "tests/faults/macro_gate_write_enable.patch"
build = "make GRADE=1200 VARIANT=eco gating_design"
fails = "bench"

[[fault]]
name = "slvt_overshare"
build = "python3 tests/faults/slvt_swap.py build/1200/gating/final/pmi_engine.def 35"
command = "python3 scripts/check_vt_share.py build/1200/gating/final/pmi_engine.def"
says = "FAIL SLVT"
release = true
needs = ["build/1200/gating/final/pmi_engine.def"]

[[fault]]
name = "crossed_chains"
build = "python3 tests/faults/cross_chains.py build/1200/gating/final/pmi_engine.v build/1200/place/place.log 2 5"
command = "make scan_sim GRADE=1200 SCAN_NETLIST=build/1200/gating/final/pmi_engine.v"
says = "SCAN FAIL: 2 of 9 chains"
release = true
needs = ["build/1200/gating/final/pmi_engine.v"]

[[fault]]
name = "egress_lost_reset"
patch = "tests/faults/egress_lost_reset.patch"
command = "make GRADE=1200 VARIANT=eco gating_xcheck"
says = "m_axis_tvalid is x"
