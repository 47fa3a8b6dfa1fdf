Building and checking
=====================

The block is built with make from the top of the repository. A target builds
one speed grade, the macro clock gating ECO of that grade or the spare cells
placed on that ECO, in a build folder of its own and checks it against that layout's own sign-off
configuration. The installed ``signoff`` command is the sign-off, and a layout
counts as signed off only when it reports SIGNOFF PASS.

Besides ``signoff``, the build calls OpenROAD with OpenSTA, KLayout's Python
module, Python 3 (the model's tests import numpy and pytest) and the team's
tools for synthesis, layout, simulation and equivalence. The Tools notes in
``tools/`` give each one's version and the step that it runs, and every
setting, script and note that names them stays in that folder.

Grades and variants
-------------------

Two make variables pick what is built. ``GRADE`` is the speed grade in MHz
(1125 unless set). ``VARIANT=eco`` builds the grade's macro clock gating ECO,
and ``VARIANT=spare`` places the spare cell clusters on that ECO's layout:

============================  ======================  ======================================  ===============
Make variables                Build folder            Sign-off configuration                  Views
============================  ======================  ======================================  ===============
none                          ``build/``              ``signoff/pmi_engine.toml``             none
``VARIANT=eco``               ``build/gating/``       ``signoff/pmi_engine_eco.toml``         none
``VARIANT=spare``             ``build/spare/``        ``signoff/pmi_engine_spare.toml``       ``views/``
``GRADE=1200``                ``build/1200/``         ``signoff/pmi_engine_1200.toml``        none
``GRADE=1200 VARIANT=eco``    ``build/1200/gating/``  ``signoff/pmi_engine_1200_eco.toml``    none
``GRADE=1200 VARIANT=spare``  ``build/1200/spare/``   ``signoff/pmi_engine_1200_spare.toml``  ``views/1200/``
============================  ======================  ======================================  ===============

Every layout is of the locked RTL with the register interface fix. The fix
is a patch in ``eco/`` (``register_interface.patch``) of the RTL and the
testbench, with the testbench run that it adds listed in
``eco/register_interface.tests``. ``scripts/patch_copy.sh`` applies it to a
copy of ``rtl/`` and ``tb/`` in ``build/fixed/`` (``build/1200/fixed/``), and
the base layout, its design description and the simulation rules read that
copy. The macro clock gating ECO starts from the base layout and synthesizes,
as its equivalence reference, a copy in ``build/gating/`` patched with
``eco/macro_clock_gating.patch`` and then the fix. The fix was made on the
gating copy, so on the locked RTL one of its hunks lands at an offset, which
the script allows for the base copy only. Its gate
cells come from the grade's file in ``flow/`` (``gate_cells_1125.tcl``,
``gate_cells_1200.tcl``). The spare stage starts from the ECO's final
layout, maps its free sites and routed wires (``make VARIANT=spare
spare_maps``), sites the clusters by a cover of the registers and places them
with every other cell locked. The spare layout keeps the ECO's synthesized
netlist as its equivalence reference. The hand-off views of each grade come
from its spare layout, so the base and ECO layouts have no views of their
own, and ``make views`` or ``make check_views`` without ``VARIANT=spare``
stops with a message saying so.

Threads and stamps
------------------

The layout is only reproducible at one thread count. ``NUM_THREADS`` sets it
and is 8 unless given. Each layout stage writes a stamp that holds the thread
count and a checksum of every input file, and the stamp is rewritten only
when one of these changes. A stage therefore runs again when its inputs'
contents change, not when their dates do, and a target run at another thread
count rebuilds the whole layout before it does anything else. In run 027,
``make GRADE=1200`` ran no stage of the unchanged 1.2 GHz grade, because
every stamp matched.

Sign-off
--------

``make signoff`` builds the grade's base layout, the ECO on it and the
spare layout on that, with the spare layout's hand-off views. Each layout is then signed off against its own
configuration and put through the project's own checks (``make
own_checks``). The target exits 0 only when every sign-off run and every own
check passes, the ECO's clock arrival comparison's listed miss aside. ``make
signoff`` does this for the 1.125 GHz grade and ``make signoff GRADE=1200``
for the 1.2 GHz grade.

Each sign-off run is given ``SIGNOFF_FLAGS``. With ``--release`` it judges at
the release bars and plants the release faults, and with ``--record`` it
writes a new ``runs/signoff.csv``. ``SIGNOFF_JOBS`` caps the cores of each sign-off run,
so that a second run beside it fits in memory.

Every layout's own checks are the SLVT share, scan shift simulation on the
final netlist, the four-state reset check and the path report. The base
layouts add the floorplan check. The ECO and spare layouts add the gate
enable cone check, the clock arrival comparison and the macro pin comparison,
each against the layout they start from (the base layout for the ECO, the
ECO's for the spares). The spare layouts, which hand off the views, also run
the view check, ``make check_handoff`` and the spare check.

Make targets
------------

Each target builds the grade and variant that ``GRADE`` and ``VARIANT``
select.

==============================  ================================================================
Target                          Result
==============================  ================================================================
``make ci``                     The test command, which ``.ci/run`` calls on a fresh clone.
                                It runs the model's tests. For the 1.125 GHz grade it places
                                the design, checks the floorplan, proves equivalence and runs
                                sign-off's early run and function checks. The 1.2 GHz grade is
                                placed, its floorplan checked and its early run made. Last,
                                both ECO configurations' lock, design and bench checks run on
                                the patched RTL, and both spare configurations are validated.
``make place``                  Synthesis, floorplan and placement.
``make cases``                  Testbench cases written from the model. They must equal the
                                locked cases.
``make bench``                  Sign-off's lock, design and bench checks only.
``make signoff``                The layouts to GDS with their views, the whole sign-off and the
                                own checks (see above).
``make handoff_views``          The LEF, pin file, SDCs and Liberty views. The views take 162
                                arc sessions and 6 pulse-width sessions of one thread each,
                                about 80 minutes at seven at a time (run 024).
``make handoff``                Run after ``make signoff``. Gathers the views with the GDS,
                                and the netlist and parasitics as sign-off timed them, for an
                                ECO in its ``handoff/`` folder.
``make check_handoff``          Times the hand-off in fresh sessions against sign-off and
                                compares the Liberty views with the netlist, with a bound
                                of 1 ps.
``make check_handoff_sdc``      The hand-off SDC of one mode and corner, chosen by
                                ``HANDOFF_CHECK_MODE`` and ``HANDOFF_CHECK_CORNER``.
``make check_handoff_view``     The Liberty view of one mode and corner, chosen the same way.
``make views``                  Copies the built views into the committed views folder.
``make check_views``            Compares the pins and ports of the committed views with the
                                pin plan.
``make path_report``            Times the stall, broadcast and bank paths, and fails on any
                                exception on them. With ``VARIANT=eco`` or ``spare`` it also compares the
                                stall's endpoints with the base layout's and times each
                                macro clock gate's enable.
``make clock_compare``          Compares each clock sink's arrival in the ECO or spare layout
                                with that of the layout it starts from, at SS and FF, early and
                                late.
``make macro_pin_compare``      Times every signal pin of the nine macros on sign-off's
                                parasitics, setup at SS and hold at FF in both modes, on the
                                base layout and the ECO's, and fails where an ECO pin falls
                                under the base design's worst slack or its own base
                                slack, whichever is smaller.
``make spare_maps``             With ``VARIANT=spare``, the ECO layout's free sites and routed
                                wire usage by 5.4 um tile, with two pictures, as the cover
                                reads them.
``make spare``                  The spare stage: the cover, the clusters placed and tied, the
                                tie nets routed.
``make spare_check``            Each cluster complete, every register within 25 um of every
                                cell of one cluster, every spare input on its tie net and every
                                output open.
``make spare_power``            The spare layout's predicted workload power: the ECO layout's
                                measured power and the spares' leakage in their tied state.
``make spare_image``            Picture of the spare layout with the clusters marked.
``make spare_table``            The integration notes' table of the clusters (``RUN`` names the
                                run).
``make macro_clock_power``      The base layout's macro clock power on the workload, and
                                what it would be with the gates in place.
``make design``                 Writes the base layout's design description in
                                ``build/fixed/`` (``build/1200/fixed/`` when ``GRADE=1200`` is
                                set), with the patched copy that it names.
``make sim TEST=NAME``          One testbench run in the four-state simulator. ``make sim_all``
                                runs them all.
``make xcheck``                 Checks that no control output is unknown after reset.
``make image_units``            Picture of the routed layout coloured by unit.
                                ``runs/units_eco.png`` came from ``make VARIANT=eco
                                image_units`` (run 027).
``make added_cells``            Cells added by each layout stage, with the hold buffers by the
                                pins that they feed.
``make hold_compare``           The flow's hold slack under each of its parasitic estimates,
                                against sign-off's.
==============================  ================================================================

Hand-off
--------

``make VARIANT=spare handoff`` collects the 1.125 GHz hand-off from the spare
layout, and its views are the ones committed in ``views/``. ``make GRADE=1200
VARIANT=spare handoff`` does the same for the 1.2 GHz grade, with its views in
``views/1200/``. Sign-off's
``rebuilt`` check compares the 14 committed views with a fresh build.

Scripts
-------

Three scripts are run by hand. ``scripts/port_hold_slack.py`` lists the hold
buffers on the stream inputs with their hold slack at sign-off.
``scripts/clock_means.tcl`` prints each clock's mean arrival at the registers
and the worst register clock pin slew at one corner (``LAYOUT_CORNERS``), on
a final database (``IN_DB``) with the hand-off parasitics (``SPEF``), in the
layout tool with the flow's settings, as the integration notes give them.
``scripts/drc_windows.py``, run with ``$PYTHON_EXE``, counts the distinct DRC
windows that a set of sign-off runs has checked. With ``--change`` it also
reports whether the windows that the ECO changed are all among them.
