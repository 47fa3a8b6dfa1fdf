#!/usr/bin/env python3
"""Writes the north-edge pin order of pmi_engine, west to east, in the stream switch's order."""
import sys

order = [f"s_axis_tdata[{bit}]" for bit in range(192)]
order += ["s_axis_tuser[0]", "s_axis_tuser[1]", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready"]
order += ["hold_in"]
order += ["m_axis_tready", "m_axis_tvalid", "m_axis_tlast"]
order += [f"m_axis_tdata[{bit}]" for bit in range(64)]

with open(sys.argv[1], "w") as out:
    out.write("# North edge of pmi_engine, west to east (written by scripts/pins_north.py)\n")
    for name in order:
        out.write(name + "\n")
