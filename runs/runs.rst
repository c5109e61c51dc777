=====================================
Pamiers-AOA Runs
=====================================

Each run was made with ``make place`` on the synthesized netlist named by the
start of its SHA-256 sum, with four threads. Timing is taken at SS with the
functional constraints, ideal clocks and placement parasitics. It rests on
the derated typical SRAM views, so every slack here is an estimate. Hold is
not judged before the clock tree, and nothing is routed yet.

The following table lists the runs.

========= ======== ================== ======== ========= ========= ============ ======= ===========
Run       Netlist  Stage reached      WNS (ps) TNS (ps)  Hold      GP overflow  DRC     Area (um2)
========= ======== ================== ======== ========= ========= ============ ======= ===========
place-1   25dfbeab detailed placement   -30.8    -188.6  not timed 0.0995       no route   37,661
place-2   46260b65 detailed placement  -174.5   -1771.9  not timed 0.0995       no route   37,849
place-3   46260b65 detailed placement   -65.1    -204.2  not timed 0.0991       no route   38,045
place-4   b0004779 detailed placement    -9.8     -26.5  not timed 0.0988       no route   37,470
place-5   089fb2fb detailed placement   +46.8       0.0  not timed n/a          no route   38,033
========= ======== ================== ======== ========= ========= ============ ======= ===========

Area is that of every cell and macro (report_design_area). The record of
runs place-1 to place-3 is in ``first_placement.rst``. Run place-4 is the
CI flow on a clean clone of commit 84744f0, whose datapath RTL is final; its
worst path is a lane accumulator loop, and the synthesis behind it is
recorded in ``trial_synthesis.rst``. Run place-5 is the final variant of
``placement_closure.rst``.
