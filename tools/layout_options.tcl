# Options that only laypnr takes, sourced by flow/setup.tcl through LAYOUT_OPTIONS

# Hold repair
# laypnr's repair_timing -hold also pads ends that already meet the margin, whenever some other end
# misses it. In the ECO's shift pass the reset synchronizers' removal checks set it off, and it put a
# buffer on 94 stream input pins that had 16 to 21 ps (run 017). -hold_missed_only leaves those ends alone.
set hold_repair_options {-hold_missed_only}
