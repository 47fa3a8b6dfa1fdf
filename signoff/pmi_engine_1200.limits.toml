# Limits of the PMI engine's 1.2 GHz speed grade: the same block, RTL,
# outline, pins and macros as the 1.125 GHz grade, with core_clk at 833 ps
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# M8 and M9 belong to the modem's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks by mode: core_clk at 1.2 GHz; uncertainty stays in picoseconds
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The stream switch runs on core_clk too, and its budgets keep their share
# of the cycle: 400, 444 and 356 ps of 889 are 45, 50 and 40%

# Stream ingress
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Stream egress
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Hold from the stream switch
[[timing.port]]
name = ["hold_in"]
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"

# APB, on its own unchanged clock
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads of the remaining ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# SRAM power for the drop analysis: the specification's estimates at
# 1.125 GHz, scaled by 1.2 / 1.125 and rounded up
[power]
macro_mw.fakeram_256x128 = 4.27
macro_mw.fakeram_256x64 = 2.67
macro_mw.fakeregfile_128x64 = 2.14
macro_mw.fakeregfile_64x64 = 2.14

# Throughput in cycles, as for the 1.125 GHz grade: a 3-subband, rank-2
# report from 12 vectors within 45,000 cycles at four lanes
[[goal]]
figure = "report_throughput"
value = "bench_report_cycles * bench_lanes"
max = 180000

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

# The outline of the 1.125 GHz grade, so that either grade drops into the
# same place: 33,257 to 33,258 um2, 1.2:1 with the long side north
[[goal]]
figure = "die_area_um2"
min = 33257
max = 33258

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.15
max = 1.25

