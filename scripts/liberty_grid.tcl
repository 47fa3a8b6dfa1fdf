# Table indices of the Liberty views, in ps and fF
# The cells' own indices, with 28 and 56 ps added where the SDC's drivers put the clock slews (24 to 49 ps), at
# which the register clock latency bends between 20, 40 and 80 ps, and 4.07 and 8.15 fF beside the SDC's loads.
# liberty_arcs.tcl pairs them point by point, so both lists hold the same number of indices.
set slews {5 10 20 28 40 56 80 160 320}
set loads {0.72 1.44 2.88 4.07 5.76 8.15 11.52 23.04 46.08}
