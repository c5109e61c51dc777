=====================================
Pamiers-AOA Runs
=====================================

Each layout run was made with the Makefile's stages on the synthesized
netlist named by the start of its SHA-256 sum, with four threads. Timing
rests on the derated typical SRAM views, so every slack here is an
estimate. Runs place-1 to place-5 stop at detailed placement and are timed
at SS with ideal clocks and placement parasitics. The route runs give the
flow's own figures after extraction: setup at SS and hold at FF, in the
functional and scan shift modes. Sign-off runs give the command's figures
at every corner.

The following table lists the runs.

========== ======== ================== ======== ======== ========= =========== ======== ==========
Run        Netlist  Stage reached      WNS (ps) TNS (ps) Hold (ps) GR overflow DRC      Area (um2)
========== ======== ================== ======== ======== ========= =========== ======== ==========
place-1    25dfbeab detailed placement    -30.8   -188.6 not timed 0.0995 (GP) no route     37,661
place-2    46260b65 detailed placement   -174.5  -1771.9 not timed 0.0995 (GP) no route     37,849
place-3    46260b65 detailed placement    -65.1   -204.2 not timed 0.0991 (GP) no route     38,045
place-4    b0004779 detailed placement     -9.8    -26.5 not timed 0.0988 (GP) no route     37,470
place-5    089fb2fb detailed placement    +46.8      0.0 not timed n/a         no route     38,033
route-1    089fb2fb fill, GDS             +23.0      0.0      +3.6 4 edges     0            38,514
signoff-1  089fb2fb whole sign-off        +22.2      0.0      +4.2 n/a         clean        38,514
route-2    b39f6cfa fill, GDS              +0.3      0.0      +8.0 15 edges    0            38,364
route-3    b39f6cfa fill                  +59.0      0.0      +7.8 6 edges     0            38,357
route-4    b39f6cfa fill, GDS             +59.0      0.0      +7.8 6 edges     0            38,357
signoff-2  b39f6cfa whole sign-off        +65.8      0.0      -9.8 n/a         clean        38,357
route-5    b39f6cfa ECO, fill, GDS        +64.4      0.0     +10.7 6 edges     0            38,412
signoff-3  b39f6cfa whole sign-off        +64.4      0.0     +10.7 n/a         clean        38,412
route-6    ccafd626 global route           -9.5     -9.5     +10.0 20 gcells   no route     39,900
route-7    fca14477 global route          -19.2    -86.9     +10.0 1 gcell     no route     39,800
route-8    fca14477 global route            0.0      0.0     +10.1 7 gcells    no route     39,830
route-9    fca14477 global route          -57.4   -169.7     +10.0 20 gcells   no route     39,795
route-10   fca14477 ECO, fill, GDS        -19.8    -69.6     +10.5 0           0            39,942
route-11   fca14477 ECO, fill, GDS        +23.0      0.0      +8.3 0           0            39,882
signoff-4  fca14477 six checks            +34.5      0.0      +3.9 n/a         not run      39,882
route-12   fca14477 ECO, fill, GDS        +23.0      0.0      +8.3 0           0            39,882
signoff-5  fca14477 whole sign-off        +34.5      0.0      +3.9 n/a         clean        39,882
signoff-6  fca14477 whole sign-off        +34.5      0.0      +3.9 n/a         clean        39,882
signoff-7  fca14477 whole sign-off        +34.5      0.0      +3.9 n/a         clean        39,882
kit-eco-1  b39f6cfa kit ECO, 16 lanes     +18.7      0.0     +10.7 n/a         0            n/a
kit-eco-2  fca14477 kit ECO, 20 lanes     +12.6      0.0     +10.4 n/a         0            n/a
kit-eco-3  fca14477 kit ECO, 20 lanes     +12.6      0.0      +8.4 n/a         0            39,885
signoff-8  fca14477 ECO sign-off          +19.9      0.0      +8.2 n/a         clean        39,885
signoff-9  fca14477 whole sign-off        +34.5      0.0      +3.9 n/a         clean        39,882
signoff-10 fca14477 ECO sign-off          +19.9      0.0      +8.2 n/a         clean        39,885
route-13   a08e81d7 ECO, fill             +44.9      0.0      +8.6 0           0            40,940
route-14   29370d1b global route          +21.9      0.0 not timed 1 gcell     no route        n/a
route-15   29370d1b ECO, fill             +17.7      0.0      +9.5 0           0            41,126
route-16   7372e4a1 ECO, fill, GDS        +35.6      0.0      +8.2 0           0            41,060
kit-eco-4  7372e4a1 kit ECO, 20 lanes       n/a      n/a       n/a n/a         0               n/a
route-17   7372e4a1 ECO, fill, GDS        +36.8      0.0      +8.2 0           0            40,971
kit-eco-5  7372e4a1 kit ECO, 20 lanes       n/a      n/a       n/a n/a         0               n/a
signoff-11 7372e4a1 whole sign-off          n/a      n/a       n/a n/a         clean        41,060
signoff-12 7372e4a1 --only, record        +35.7      0.0      +4.5 n/a         not run      40,971
signoff-13 7372e4a1 --only, record        +16.0      0.0      +4.8 n/a         not run      40,971
signoff-14 7372e4a1 whole sign-off        +35.7      0.0      +4.5 n/a         clean        40,971
signoff-15 7372e4a1 ECO sign-off          +16.0      0.0      +4.8 n/a         clean        40,971
spare-1    7372e4a1 ECO, fill, GDS        +18.9      0.0       n/a 0           0               n/a
signoff-26 7372e4a1 whole sign-off        +27.2      0.0      +5.8 n/a         clean           n/a
spare-3    7372e4a1 ECO, fill, GDS         +3.8      0.0       n/a 0           0               n/a
signoff-27 7372e4a1 whole sign-off        +18.5      0.0      +7.3 n/a         clean           n/a
spare-5    7372e4a1 ECO, fill, GDS         +3.8      0.0       n/a 0           0            41,194
signoff-28 7372e4a1 whole, record         +18.5      0.0      +7.3 n/a         clean        41,194
lay-9      adc85717 ECO, fill, GDS        +18.1      0.0      +8.1 0           0            41,144
signoff-33 adc85717 whole, record         +32.2      0.0      +7.4 n/a         clean        41,144
signoff-34 adc85717 kit ECO, record       +18.9      0.0      +6.2 n/a         clean           n/a
signoff-35 adc85717 threshold, record     +15.1      0.0      +5.9 n/a         clean           n/a
signoff-36 adc85717 record ECO, FAIL     -101.7   -108.3      +5.9 n/a         clean           n/a
rec-12     adc85717 record ECO, GDS        +7.5      0.0      +8.2 n/a         0               n/a
signoff-37 adc85717 record ECO, record    +19.6      0.0      +5.9 n/a         clean           n/a
signoff-38 adc85717 clean, release        +32.2      0.0      +7.4 n/a         clean        41,144
signoff-39 adc85717 kit ECO, release      +18.9      0.0      +6.2 n/a         clean           n/a
signoff-40 adc85717 threshold, release    +15.1      0.0      +5.9 n/a         clean           n/a
signoff-41 adc85717 record, release       +19.6      0.0      +5.9 n/a         clean           n/a
thr-eco-11 adc85717 threshold ECO, GDS     +5.3      0.0      +7.9 n/a         0               n/a
signoff-42 adc85717 threshold, record     +16.0      0.0      +3.8 n/a         clean           n/a
rec-13     adc85717 record ECO, GDS        +1.2      0.0      +7.6 n/a         0               n/a
signoff-43 adc85717 record ECO, record    +16.6      0.0      +3.6 n/a         clean           n/a
signoff-44 adc85717 clean, release        +32.2      0.0      +7.4 n/a         clean        41,144
signoff-45 adc85717 kit ECO, release      +18.9      0.0      +6.2 n/a         clean           n/a
signoff-46 adc85717 threshold, release    +16.0      0.0      +3.8 n/a         clean           n/a
signoff-47 adc85717 record, release       +16.6      0.0      +3.6 n/a         clean           n/a
========== ======== ================== ======== ======== ========= =========== ======== ==========

Area is that of every cell and macro (report_design_area). GR overflow is
the global route's count of gcell edges still over capacity after repair,
each by one or two tracks; every such run finished detailed routing with no
violation.

- place-1 to place-3: ``first_placement.rst``. place-4 is the CI flow on
  commit 84744f0, recorded in ``trial_synthesis.rst``. place-5 is the final
  variant of ``placement_closure.rst``.
- route-1 and signoff-1: the first routed build and its whole sign-off,
  which failed structure, crossings and electrical
  (``first_signoff.rst``).
- route-2: the RTL with the reset synchronizer's OR form, at RTL freeze.
  Its structure and crossing checks passed with the crossings listed.
- route-3: the flow with delay cells barred from slew and setup repair and
  the scan enable tree freed for slew repair (``first_signoff.rst``,
  section 4). Its worst slew fell from 632 ps (signoff-1, SS) to 282 ps in
  the flow's own report.
- route-4: the flow with the port register guard and every corner in the
  final report; the same layout as route-3. signoff-2 on it failed only
  hold at the ``rec_ready`` port (``hold_eco.rst``).
- route-5: route-4 with the hold ECO stage, and signoff-3 on it
  (``hold_eco.rst``, ``last_signoff.rst``), which ended SIGNOFF PASS. Its
  WNS and hold are sign-off's.

- route-6 to route-11: the 20-lane netlist (``synthesis_20_lanes.rst``),
  fca14477 after the slew limit entered the constraints. Route-6 to
  route-9 stop at the global route and give the flow's figures on the
  global routes: setup at SS and hold at FF after all repairs. Route-9 is
  the route-5 floorplan on the 20-lane netlist; route-6 to route-8 and
  route-10 are trials of the floorplan sized by pins and tracks
  (``global_route_channels.rst``). Route-10 and route-11 give setup at SS
  before the ECO and hold at FF after it; route-11 is the flow as it
  stands (``hold_by_corner.rst``, ``worst_slew.rst``, ``constraints.rst``).
  Their GR overflow is the count before detailed routing. Placed at SS
  with ideal clocks, route-11 had a worst slack of +71.7 ps. Built again
  from an empty layout folder with the flow as committed, route-11 gave
  the same final DEF.
- signoff-4: ``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions``
  on route-11, which passed all six (SIGNOFF PARTIAL, no sign-off).

- route-12: ``make signoff`` from an empty build folder on commit ed29e36,
  the flow of route-11; it gave route-11's figures. signoff-5 is the
  whole sign-off in that target, which passed 28 checks and failed only
  ``record``, whose figures were those recorded at 16 lanes
  (``last_signoff.rst``). signoff-6 ran the whole sign-off again on the
  same build with ``--record``.
- signoff-7: ``make signoff`` from a clean clone of commit 8488f88, which
  rebuilt route-12's layout with the same figures and ended SIGNOFF PASS
  with 29 checks, ``record`` among them; the project's own checks in that
  target passed.
- kit-eco-1 and kit-eco-2: the kit update ECO on route-5 and route-12
  (``kit_eco.rst``). kit-eco-1's figures are sign-off's (``--only`` subsets),
  kit-eco-2's are the flow's, with the updated kit; neither is signed off.
- kit-eco-3: the kit update ECO with hold repaired only at the ends under
  the margin, on the build of commit 64b8aba (route-12's layout). Its
  figures are the flow's, with the updated kit.
- signoff-8: ``signoff run signoff/aoa_eco.toml --record`` on kit-eco-3.
  It passed 28 checks and failed only ``frozen``, whose placement item
  named the 26 resized and moved cells that the table did not yet except;
  with the exceptions, ``--only frozen`` passed 10 of 10 items. The ECO's
  figures in ``signoff.csv`` are signoff-8's.
- handoff-1 and handoff-2: the hand-off views of kit-eco-3
  (``handoff.rst``).
- handoff-3: the hand-off views of kit-eco-3 with an early model of each
  corner, checked at SS, TT and FF (``handoff.rst``, section 8).
- signoff-9 and signoff-10: ``make signoff`` from a clean clone of commit
  eef998e, release 1.0. Both whole sign-offs ran with ``--release`` and
  ended SIGNOFF PASS (29 and 31 checks), and the 13 other steps passed
  (``release_1_0.rst``).
- port-reference-1, risk-1 and hold-end-1: timing sessions on the frozen
  and the ECO's layouts (``hold_by_corner.rst``, section 6, and
  ``kit_eco.rst``, sections 9 and 10).
- power-breakdown-1 and power-breakdown-2: the workload power at TT of the
  frozen block and of the ECO, by group, unit, clock gate and SRAM, with
  the parasitics and activity of signoff-9 and signoff-10
  (``power_breakdown.rst``). Each gave sign-off's total to 0.00%, 43.399 mW
  and 43.836 mW without the SRAMs' 72 mW for the IR analysis.

- route-13 to route-17: the release 1.1 RTL, which takes the delay bins
  in pairs (``power_recovery.rst``). Their setup is the flow's worst
  ``clk_core`` slack at SS on the global routes after repair, and their
  hold the worst at FF after the ECO stage. Route-13 holds every pair,
  route-14 adds the serial last pair with the MAC array at 0.80 density
  and stopped with one gcell one track over after three reroutes,
  route-15 sizes the power and peak units at 0.60, route-16 adds the
  shared mark delay line, and route-17 builds the clock tree with a load
  ratio of 0.8. power-3 and power-4 are ``signoff run --only power`` on
  route-15 and route-16: 111.19 and 110.73 mW. kit-eco-4 and kit-eco-5 are
  the kit ECO on route-16 and route-17 (88 and 37 other changes).
- clock-tree-1 and clock-tree-2: clock tree stage runs of the tree
  builder's settings on the placements of route-15 and route-16
  (``power_recovery.rst``, section 3).
- signoff-11: the whole sign-off of ``signoff/aoa.toml`` on route-16's
  layout. It passed 28 checks and failed only ``record``, whose figures
  were still release 1.0's; its static IR drop was 1.79% and 1.67%, and
  its mutant scores 93.3% and 90.0%. Its report was not kept beyond these
  figures.
- signoff-12 and signoff-13: ``signoff run --record --only
  bench,size,placement,routing,slack,exceptions,constrained,power,goals``
  on route-17 (``signoff/aoa.toml``) and on kit-eco-5
  (``signoff/aoa_eco.toml``). Both passed every check they ran, the power
  goals among them (110.38 and 110.75 mW), and wrote the figures of
  ``signoff.csv``.
- power-breakdown-3 and power-breakdown-4: the breakdown of
  power-breakdown-1 and -2 on route-17 and kit-eco-5, with the parasitics
  and activity of signoff-12 and signoff-13 (``power_recovery.rst``,
  section 2): 38.38 and 38.76 mW.
- handoff-4: the hand-off views of kit-eco-5, the views of release 1.1
  under ``views/`` (``handoff.rst``, section 9).
- signoff-14 and signoff-15: ``make signoff`` from a clean clone of commit
  e4e310d, release 1.1, with an empty HOME: the frozen block rebuilt from
  its RTL (route-17's layout again) and the kit ECO (kit-eco-5's again),
  each signed off with ``--release``. SIGNOFF PASS for both (29 and 31
  checks passed); all 15 steps passed in 150 minutes
  (``release_1_1.rst``).

- ci-1 to ci-4: ``.ci/run`` on clean clones with an empty HOME, timed
  step by step with the machine's load beside it. ci-1 ran release 1.1's
  steps in turn in 13 min 49 s, and ci-2 to ci-4 the two chains with the
  threshold checks in 12 min 6 s to 12 min 46 s (CI Time record).
- handoff-5: the hand-off views of kit-eco-5 with the margins under the
  written SDC's driving cells (``handoff.rst``, section 10).
- thr-eco-1 to thr-eco-3: ``make threshold_eco`` on kit-eco-5, with
  respectively each new flip-flop on its nearest start flop's clock leaf
  (600 changes, 0.67%), the final cone comparison with at most two
  new flip-flops a leaf (629 changes), and each new flip-flop on the
  nearest leaf buffer (737 changes, 0.82%) (``threshold_eco.rst``).
- signoff-16: the whole sign-off of ``signoff/aoa_threshold_eco.toml`` on
  thr-eco-1. It failed ``equiv``, ``rtl`` and ``gatesim`` on
  ``u_seq.ue_thresh[10]``, whose copied cone reused a start net that
  matched it on random patterns only, and ``clocks`` on a clock slew of
  75.1 ps at TT.
- handoff-6: the hand-off views of thr-eco-3, release 1.2's views under
  ``views/`` (``handoff.rst``, section 11).
- signoff-17: the whole sign-off of ``signoff/aoa_threshold_eco.toml`` on
  thr-eco-3, with ``--record`` (``threshold_eco.rst``, section 5).
- thr-eco-4: ``make threshold_eco`` on kit-eco-5 with a leaf buffer of
  their own for the new flip-flops over 30 um from their leaf (636
  changes, 0.71%); made first at eight threads by mistake and then again
  at four from the patch stage on, with the same DEF
  (``threshold_eco.rst``).
- signoff-18: ``signoff run --only clocks,frozen,slack,electrical`` of
  ``signoff/aoa_threshold_eco.toml`` on thr-eco-4. Clock slew at TT
  45.8 ps, port registers 28.8 ps from the mean at SS, setup +16.8,
  +108.6 and +157.0 ps and hold +18.9, +8.8 and +2.2 ps at SS, TT and FF;
  it failed ``clocks`` only on the pending row of the clock slew, which
  was then removed.
- thr-checks-1: ``make threshold_check_routed threshold_scan_check
  threshold_clock_report`` on thr-eco-4: routed floorplan checks, scan
  shift of the 8 chains (12,679 flip-flops) and the clock report passed;
  SLVT 1,346 of 82,149 instances (1.6%).
- handoff-7: the hand-off views of thr-eco-4, release 1.2's views under
  ``views/`` (``handoff.rst``, section 11).
- ci-5: ``.ci/run`` on a clean clone of commit 8483630 with an empty
  HOME, beside handoff-7 on the machine: 17 steps passed in 9 min 50 s.
- signoff-19 to signoff-21: ``make signoff`` from a clean clone of commit
  6e5bd1e with an empty HOME, in 92 minutes. It rebuilt route-17,
  kit-eco-5 and thr-eco-4 exactly (the threshold ECO's DEF and every
  committed view equal), and 20 of its 21 steps passed: SIGNOFF PASS for
  ``aoa`` (signoff-19) and ``aoa_eco`` (signoff-20); ``aoa_threshold_eco``
  (signoff-21) passed 30 checks and failed ``record`` alone, since the new
  goal's figure ``eco_change_pct`` was not yet in ``signoff.csv``.
- signoff-22: the whole sign-off of ``signoff/aoa_threshold_eco.toml`` on
  thr-eco-4 with ``--record``: SIGNOFF PASS, 30 checks passed, and its
  figures written to ``signoff.csv`` in place of signoff-17's.
- signoff-23 to signoff-25: ``make signoff`` from a clean clone of commit
  d2baf14, release 1.2, with an empty HOME, alone on the machine, in 91
  minutes: all 21 steps passed, SIGNOFF PASS with ``--release`` for
  ``aoa`` (29 checks), ``aoa_eco`` (30) and ``aoa_threshold_eco`` (31),
  route-17, kit-eco-5 and thr-eco-4 rebuilt exactly
  (``release_1_2.rst``).

- clock-change-1 to clock-change-3, clock-faults-1, spacing-1 to
  spacing-3, thr-eco-5, thr-eco-6, hold-end-2 to hold-end-5 and
  thr-slack-1: the clock change of release 1.2's threshold ECO and the
  fixes of its held route and leaf buffer, on release 1.1's base
  (``clock_change.rst``).
- spare-1 to spare-5: the frozen block with spare cells, on release 1.1's
  netlist (``spare_cells.rst``). spare-1 has 70 groups; spare-2 106 with
  every south and east edge tile dense; spare-3 and spare-5 103 with the
  dense tiles beside the AHB and record pins; spare-4 106 with dense tiles
  from 20% of the cells, stopped at the clock tree stage; spare-5 adds the
  routed slew repair at SS.
- signoff-26: whole sign-off of spare-1: SIGNOFF PASS, setup +27.2 ps at
  SS, hold +5.8 ps at FF.
- signoff-27: whole sign-off of spare-3: FAIL on one slew of 333 ps at SS
  (``net1810``) and on ``record``.
- signoff-28: whole sign-off of spare-5 with ``--record``: SIGNOFF PASS,
  28 checks, setup +18.5 ps at SS, hold +7.3 ps at FF, 110.4 mW.
- kit-eco-6: the kit ECO on spare-5: no barred cell left, 331 other
  changes (0.36%).
- thr-eco-7: the threshold ECO on kit-eco-6, with the held route's clock
  spacing and the leaf buffer beside its sibling: 333 cells added, 49
  removed, 293 resized (44 of them moved), 675 changes, 0.73% of the
  start's 92,785 instances; no spare cell used. A first pass with the
  earlier repair rounds made 871 changes and once left a net open
  (``spare_cells.rst``, section 4).
- clock-change-4: ``make threshold_clock_change`` on thr-eco-7: the tree's
  capacitance +71.0 fF (4,771.0 to 4,842.0 fF), mean arrival +0.1 ps on
  ``clk_core`` and +0.4 ps on ``clk_fabric``, and 413 sinks on 14 of the
  leaves that the ECO left unchanged moved by more than 2 ps, by up to
  4.68 ps (``u_power.old_cell[6]``): FAIL.

- signoff-29: whole sign-off of ``signoff/aoa_eco.toml`` on kit-eco-6
  with ``--record``: SIGNOFF PASS, 29 checks.
- signoff-30: whole sign-off of ``signoff/aoa_threshold_eco.toml`` on
  thr-eco-8 with ``--record``: SIGNOFF PASS, 29 checks, ``eco_change_pct``
  0.79. Its first try, on thr-eco-7, failed ``routing`` and ``lvs`` on two
  shorts of held wires with cells and ``clocks`` on 95 ps of clock slew at
  the new flops (``clock_change.rst``, section 8).
- thr-eco-8: the threshold ECO with the held route's cell violations
  counted and the tap buffer before the new flops' leaf buffer: 365 cells
  added (44 flip-flops, 2 clock buffers), 49 removed, 277 resized (44 of
  them moved), 691 changes (0.74%) in the change report.
- clock-change-5, clock-change-6: ``make threshold_clock_change`` on
  thr-eco-8 and ``make record_clock_change`` on rec-eco-3: FAIL on 150
  sinks of 10 leaves (up to 3.45 ps) and on 17 sinks of 2 leaves (up to
  3.60 ps).
- rec-eco-1 to rec-eco-3: the record ECO (``record_eco.rst``). rec-eco-1
  on a development copy, rec-eco-2 on thr-eco-7, rec-eco-3 on thr-eco-8
  with the slew repair: 44 cells reconnected (35 spares), no cell added,
  removed, resized or moved, 149 nets rerouted, 13 masks touched.
- handoff-8: the hand-off views of rec-eco-3, release 1.3's views under
  ``views/``: ``check_handoff`` passes 11 of 11 (``handoff.rst``, section
  12).
- signoff-31: whole sign-off of ``signoff/aoa_record_eco.toml`` on
  rec-eco-3 with ``--record`` (``release_1_3.rst``).

- ci-6: ``.ci/run`` on a clean clone of commit 44a2a91: 17 of 18 steps
  in 9 min 42 s; the route step failed on the ECO stage's misnamed
  reports (CI Time record).
- rebuild-1: every layout stage made again after the report-name fix of
  ``flow/common.tcl``: the final DEFs of spare-5, kit-eco-6, thr-eco-8 and
  rec-eco-3 came out the same, byte for byte.

- ci-7: ``.ci/run`` on a clean clone of release 1.3 with the fix: 18 of
  18 steps in 9 min 9 s (CI Time record).

- base-1: ``make`` of every layout of commit ecf807e on this machine:
  the threshold ECO gave the 691 changes of thr-eco-8 and the record ECO
  the 44 reconnections of rec-eco-3 (``reset_mend.rst``).
- fn-1: ``signoff run --only design,bench`` on the mended RTL: the fabric
  reset run failed on its record take timed from the port.
- part-1, part-2: ``signoff run --only logic,timing`` on the mended frozen
  block. part-1 failed ``crossings`` and ``slack`` on the port's path
  through a multiplexer that synthesis built with a redundant term; part-2,
  with the OR form, passed.
- lay-1 to lay-9: the four layouts made again on the mended RTL, with the
  route fixes of ``reset_mend.rst``, section 3. lay-9 closed every stage.
- signoff-32: whole sign-off of the frozen block of lay-5, stopped after
  ``routing`` failed on two end-of-line faults left by detailed routing.
- handoff-9, handoff-10: the hand-off views of the record ECO of lay-5 and
  lay-9. ``check_handoff`` passed 10 of 11 checks on each, ``driven``
  failing on the setup pessimism of ``ahb_hwdata[30]`` (``handoff.rst``,
  sections 13 and 14). The committed views were handoff-10's until handoff-11.
- signoff-33 to signoff-36: whole sign-offs of the four configurations of
  lay-9 with ``--record``: SIGNOFF PASS for the frozen block, the kit ECO
  and the threshold ECO, SIGNOFF FAIL for the record ECO on setup at SS,
  -101.7 ps (``reset_mend.rst``, section 4).
- clock-change-7, clock-change-8: ``make threshold_clock_change`` and
  ``make record_clock_change`` on lay-9: FAIL on 45 sinks of 5 leaves (up
  to 3.19 ps), and PASS with every unchanged leaf within 1.20 ps.

- rec-10: a third repair round on the record ECO of lay-9: one slew fix,
  the worst setup end left at -136.5 ps in the stage's timing; taken out,
  and the record ECO made again as lay-9's (rec-11).
- ci-8: ``.ci/run`` on a clean clone of commit 785ad82 with an empty HOME,
  beside signoff-36: 18 of 18 steps in 16 min 14 s.

- rt-1, rt-2: ``signoff run --only timing`` on the record ECO of lay-9's
  threshold ECO with the spare map's single-gate cones alone (+6.3 ps of
  setup at SS, ``peak_floor[0]``), and with the repair's own-load shields
  and narrower releases as well (+19.6 ps).
- rec-12: the record ECO made again with those three changes (commit
  db7bc1a): 100 cells reconnected, 42 of them spares, worst setup +7.5 ps
  in the stage's timing (``reset_mend.rst``, section 5).
- handoff-11: the hand-off views of rec-12; ``check_handoff`` 10 of 11,
  ``driven`` failing on ``ahb_hwdata[30]`` as before (``handoff.rst``,
  section 15). The committed views were handoff-11's until handoff-12.
- clock-change-9: ``make record_clock_change`` on rec-12: PASS, every
  unchanged leaf within 1.40 ps, tree capacitance +4.5 fF.
- signoff-37: whole sign-off of rec-12 with ``--record``: SIGNOFF PASS,
  setup at SS +19.6 ps.
- signoff-38 to signoff-41: ``make signoff`` on a clean clone of commit
  21213ff with an empty HOME: the four layouts rebuilt byte for byte and
  SIGNOFF PASS with ``--release`` for all four configurations; 27 of 30
  steps, the own checks ``handoff``, ``change_threshold`` and
  ``routed_record`` failing as listed (``reset_mend.rst``, section 6).
- ci-9: ``.ci/run`` on a clean clone of commit 3e817c1 with an empty HOME:
  18 of 18 steps in 11 min 36 s.
- signoff-44 to signoff-47: ``make signoff`` on a clean clone of commit
  fcd6391 with an empty HOME: the four layouts and the views rebuilt byte
  for byte and SIGNOFF PASS with ``--release`` for all four
  configurations; 30 of 30 steps in 139 min 3 s (``own_checks.rst``,
  section 6).
- ci-10: ``.ci/run`` on a clean clone of commit fcd6391 with an empty HOME,
  beside the build steps of a clean-clone ``make signoff``: 18 of 18 steps
  in 10 min 56 s.
- clock-change-10 to clock-change-13: ``make threshold_clock_change`` on
  lay-9's threshold ECO as rebuilt (FAIL, 45 sinks on 5 leaves, up to
  3.19 ps) and on thr-eco-9 to thr-eco-11, the threshold ECO made again
  from stage 13 with its start's flip-flops held and its unchanged clock
  nets kept: thr-eco-11 PASS, every unchanged leaf within 1.78 ps
  (``own_checks.rst``, section 1).
- rec-13: the record ECO on thr-eco-11, with spare buffers at the pins of
  ``ahb_hwdata[17]`` and ``ahb_hwdata[30]``; clock-change-14 PASS within
  0.64 ps.
- handoff-12: the hand-off views of rec-13; ``check_handoff`` 11 of 11.
  The committed views are handoff-12's.
- routed-equiv-1 and routed-equiv-2: ``make record_equiv_routed`` on rec-13
  and ``make threshold_equiv_routed`` on thr-eco-11, both proved;
  eq-fault-1: the same job on rec-13's netlist with one D pin moved, no
  answer, so the check fails (``own_checks.rst``, section 3).
- signoff-42 and signoff-43: whole sign-off of thr-eco-11 and of rec-13
  with ``--record``: SIGNOFF PASS, setup at SS +16.0 and +16.6 ps, hold at
  FF +3.8 and +3.6 ps (``own_checks.rst``, section 5).
- core-count-1: ``make core_reset_counts`` on commit f1fd582, whose RTL
  is that of 88baeae: 648 of 648 cases met the bench's table. A record
  taken at the second or third ``clk_core`` edge before ``rst_core_n``
  falls was counted at 9 and 18 of 27 phases, where the specification said
  it never was, and a symbol discarded by ingest was never counted at the
  last three edges (``core_reset_counts.rst``).

``signoff.csv`` holds the main figures of signoff-33 and signoff-34 for
the frozen block and the kit ECO, and those of signoff-42 and signoff-43
for the threshold and record ECOs. Before them it held signoff-35's for
the threshold ECO and signoff-37's for the record ECO. Between signoff-36, which failed, and signoff-37 it
held signoff-31's for the record ECO. Before the reset mend it held
those of signoff-28 for the frozen block, of signoff-29 for the kit ECO and
of signoff-30 for the threshold ECO. Before release 1.3 it held those of
signoff-12, signoff-13 and signoff-22,
written by ``signoff run --record``; later runs are compared with them. Before release 1.1 it held those of signoff-6
and signoff-8.
