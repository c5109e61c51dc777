=====================================
Release 1.3
=====================================

Release 1.3 puts spare cells into the frozen block and makes the record's
peak shift field as a metal-only ECO on them. Its four configurations were
each signed off by a whole run of ``signoff`` in the release build, with
``--record``, on the layouts that the Makefile's stages made from the
committed sources: spare-5, kit-eco-6, thr-eco-8 and rec-eco-3. A ``make
signoff`` from a clean checkout, which would rebuild all four and run
their sign-offs with ``--release``, has not been run for this release, so
that step is open. Timing, power and IR drop rest on the SRAMs'
typical-only views and are estimates.

The layouts recorded here build from commit ecf807e. After them, two
reset faults were mended in the RTL and every configuration was placed,
routed and signed off again (Fabric Reset View and Short Core Reset).

Release 1.3 differs from release 1.2 (commit d2baf14) as follows.

- The flow places 103 groups of spare cells after global placement
  (``flow/spare_cells.tcl``, specification section 8) and repairs slew and
  load at SS on the routed design before the hold repair.
- The frozen block is placed and routed anew on release 1.1's netlist,
  with its RTL, constraints, outline and pins unchanged.
- The kit ECO and the threshold ECO run again on the new base. The held
  route keeps the clock tree's spacing and counts violations against
  cells, the new flops' leaf buffer is fed by a tap buffer beside its
  sibling, and a repair round repairs setup a second time only where it
  misses (``threshold_eco.rst``, section 7; ``clock_change.rst``).
- The record change is a second set of patches in ``eco/record/``, and
  ``make record_eco`` makes it on spare cells alone (``record_eco.rst``).
- The hand-off views come from the record ECO (``handoff.rst``, section
  12).

After the sign-offs, a fix of the ECO stage's report names changed
``flow/common.tcl``, so ``make`` ran every layout stage again: the frozen
block, the kit ECO, the threshold ECO and the record ECO came out with the
same final DEF, byte for byte, as the signed-off ones (run rebuild-1).

1. Verdicts
===========

The runs ended with the following lines::

    SIGNOFF PASS aoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aoa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aoa_threshold_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aoa_record_eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable in each, since each run wrote its figures to
``runs/signoff.csv`` with ``--record`` in place of release 1.2's. The
views are named under ``[[rebuilt]]`` by the record ECO's configuration
alone, and its ``rebuilt`` check found the eight committed views equal to
those just built. The record ECO (signoff-31) reads setup +18.7 ps at SS,
hold +6.7 ps at FF, 110.96 mW against the goal of 111.4 mW, and passes
``frozen`` with ``base_layers`` and the unchanged layers M8, M9, V7 and V8
kept.

2. Figures
==========

The main figures of the four runs are given in the README's targets
table. The change counts are given in the following table.

=========================== ======================================================
Configuration               Change against its start
=========================== ======================================================
frozen block (spare-5)      1,957 spare cells added to release 1.1's netlist;
                            every cell placed and routed anew
kit ECO (kit-eco-6)         no barred cell left, 331 other changes (0.36%)
threshold ECO (thr-eco-8)   365 added, 49 removed, 277 resized, 44 moved: 0.79%
                            of 92,785 in sign-off's count; no spare cell used
record ECO (rec-eco-3)      no cell added, removed, resized or moved; 44 cells
                            reconnected (35 spares); 149 nets rerouted; 13 masks
                            touched (M1 to M7, V1 to V6), M8, M9, V7 and V8
                            unchanged
=========================== ======================================================

3. Own checks
=============

The project's checks on the release build gave the following results.

================================= ===============================================
Target                            Result
================================= ===============================================
``check_routed`` (spare-5)        PASS; 206 unused spare flops outside the chains
``check_routed_faults``           8 of 8 faults caught, ``patch`` and ``spare``
                                  among them
``check_eco``                     PASS, 0.36% other changes
``threshold_check``               PASS, 691 changes (0.74%), no barred cell
``record_check``                  PASS, metal only, no barred cell
``record_check_faults``           7 of 7 faults caught (moved, resized, added,
                                  fill, reconnected, supply, M8)
``record_check_routed``           PASS; 12,679 flops in 8 chains, SLVT 1.9%
``record_scan_check``             PASS, 8 chains shift every bit
``check_handoff``                 11 of 11 checks (handoff-8)
``threshold_clock_change``        FAIL: 150 sinks on 10 unchanged leaves over 2 ps
``record_clock_change``           FAIL: 17 sinks on 2 unchanged leaves over 2 ps
``record_model_check``,           PASS; 5 of 5 model faults and 9 of 9 bench
``record_bench``,                 faults caught (record change's own run)
``record_faults``
================================= ===============================================

4. Not done
===========

- No ``make signoff`` from a clean checkout of release 1.3 with
  ``--release``; the four whole runs above were made in the release build,
  one at a time, beside other jobs.
- The clock change bar of R44 is missed by both functional ECOs.
- ``make record_equiv_routed`` gave no answer on rec-eco-1 and was not run
  again; sign-off's ``equiv`` and ``rtl`` checks judge the record ECO's
  netlist.
- The bench took 47.5 s in the threshold ECO's sign-off and 52 s in the
  record ECO's, over the 40 s aimed at.
