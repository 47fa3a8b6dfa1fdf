First whole sign-off run
========================

The first whole run (``make signoff SIGNOFF_FLAGS=--record``, commit 0a1326a
with the layout of run 003) ended in SIGNOFF FAIL with 25 checks passed and
three failed. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    fail unread_input: 12 unread inputs not listed ...: apb_pwdata[20] ...
   FAIL  crossings    fail unlisted/func: 764 crossings with no [[crossing]] entry ...
   FAIL  ir           drop/VDD 3.6993 % (at most 2), 25.9 mV at u_iter.u_macro (99.814, 43.08)
                      drop/VSS 3.6117 % (at most 2), 25.3 mV at u_iter.u_macro (99.814, 43.08)
   figures: setup_slack_ns=0.030447 hold_slack_ns=0.010601 power_mw=72.797
            report_throughput=1.1397e+05 synth_cells=55399

Structure and crossings were configuration. The twelve unread inputs are
``apb_pwdata[31:20]``, above the widest register field, and are now listed
with that reason. The crossings are the four handshake synchronizers, the two
handshake data words (qualified by those synchronizers), the three reset
synchronizers, and the resets' asynchronous assertion into every register
behind a synchronizer. The last is listed as ``other`` with its reason, so
sign-off prints it as not verified. A rerun of the two checks alone
(``--only crossings,structure``) passed 8 of 8 and 7 of 7.

The drop is real. Of the 72.8 mW of the workload, 62.3 mW is in the macros,
and the worst node is the supply terminal of ``u_iter``, which is accessed
every cycle and is only 8.36 um wide, so one or two of the 5.4 um mesh's M5
stripes cross its M4 supply pins. The standard-cell area around it drops 4 to
7 mV. The estimate buffer (12.4 mV) and ``u_eig2`` (12.9 mV) show the same
pattern. Run 005 gives the macro grids their own dense M5 stripes.
