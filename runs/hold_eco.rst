=====================================
Hold ECO on the Routed Design
=====================================

The second whole sign-off (run signoff-2, on run route-4) passed 27 checks
and failed only slack: hold at the record interface's ``rec_ready`` port
at FF and TT, in both modes. Its timing rests on the derated typical SRAM
views, so slacks are estimates. The fix is a scripted ECO stage on the
routed database (run route-5), and the last whole sign-off (run
signoff-3) was made on its result.

1. Failure
==========

The report gave three endpoints at FF and one at TT.

::

    fail hold/func/TT: -0.002944 ns (at least 0), rec_ready to u_record.slice_valid$_SDFF_PP0_/D
    fail hold/func/FF: -0.009819 ns (at least 0), rec_ready to u_record.slice_valid$_SDFF_PP0_/D;
                       3 of 21021 endpoints miss, by 0.01972 ns in all

The flow's own report of the same path at FF read +11.3 ps. The data path
agreed within 1 ps (47.5 ps against 48.1 ps from the reference register's
clock to the D pin), but the port's reference register did not: the flow
took one whose early arrival is 211.6 ps, sign-off one at 192.9 ps. With
SS, TT and FF loaded in one session, the port budgets take their reference
from the slow corner's tree, so the flow's input hold at FF read 19 ps
better than sign-off's. ``slice_valid`` is also the latest port register of
the record interface (about 25 ps after the mean), so its input hold had
the least to spare.

A session with FF alone, its parasitics read before and again after the
constraints, reproduced sign-off's view of the path (-7.8 ps against
-9.8 ps).

2. Fix
======

The ECO stage (``flow/eco.tcl``, stage 10) loads the routed database at FF
alone, extracts it, reads the constraints and then the parasitics again,
and repairs hold to an 8 ps margin. Cells present before the repair are
locked during legalization, so only new and resized cells move, and only
their nets are routed again. It then fills the rows and writes the final
database, DEF and netlist.

The following table gives the figures before and after.

=============================== ================= =================
Figure                          signoff-2         ECO, sign-off
=============================== ================= =================
setup slack, SS                 +65.8 ps          +64.4 ps
hold slack, SS                  +7.2 ps           +21.5 ps
hold slack, TT                  -2.9 ps           +15.5 ps
hold slack, FF                  -9.8 ps           +10.7 ps
hold buffers added              none              955
router violations               0                 0
=============================== ================= =================

The right column is ``signoff run --only slack,electrical,clocks`` on a
scratch copy of route-4's database with the ECO applied; slack,
electrical and clocks passed. Run route-5 rebuilt the same result from the
committed flow.

3. Not done
===========

The ECO repairs hold only, at one corner. Setup is not repaired after it
and rests on the 8 ps of the hold buffers' cost being within the setup
margin, which sign-off confirmed. The flow's earlier hold repair, in the
clock tree and global route stages, still times the port budgets against
the slow corner's tree at FF.

The flow now repairs hold with one corner in each session, and the ECO
repairs only the ends under its margin (``hold_by_corner.rst``).
