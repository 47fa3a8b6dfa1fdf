Whole sign-off run after the grid change
========================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 2ee1751 rebuilt the block
from the RTL to the ECO's GDS, ran the whole sign-off and then the project's
own checks. Sign-off ended in SIGNOFF PASS, and every own check passed. The
figures are in ``runs/signoff.csv``, and the report's check lines are in
``runs/signoff_report.txt``.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed     (VDD 0.98%, VSS 0.86%, at u_iter)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS pmi_engine: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   PASS utilization 55.0% of the core (target 54% +- 4)
   PASS SLVT 6514 of 70398 cells, 9.3% (at most 28%)
   SCAN PASS: 9 chains
   XCHECK PASS 39224 core cycles checked, 6 words

================================  ==============  ==============
Figure                            Run 004         Run 006
================================  ==============  ==============
Setup, func, SS                   +30.4 ps        +37.4 ps
Hold, func, FF                    +10.6 ps        +10.6 ps
Static drop, VDD                  3.70%           0.98%
Static drop, VSS                  3.61%           0.86%
Placed cells                      70,054          70,398
Utilization (cells, taps, SRAMs)  58.0%           58.1%
Verdict                           FAIL, 3 checks  PASS
================================  ==============  ==============

Not covered by this run: the ``record`` check (this run wrote the file it
compares against), ``frozen`` (no ECO against a frozen start is configured
yet), and antennas (ASAP7 has no antenna rules). The estimate buffer's
register file is laid out against a run-time copy of its abstract (run 003),
which the ``macros`` check read as the macro's LEF. The SRAM timing views are
typical only, so every macro figure carries the 10% derate and rests on an
estimate.
