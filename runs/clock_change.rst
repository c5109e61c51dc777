======================================
Clock Tree Change of the Threshold ECO
======================================

The threshold ECO of release 1.2 changed the clock arrivals of leaves that
it did not touch, because its held route ran new wires on the tracks beside
the clock wires, and its new leaf buffer loaded the net that it shares with
its sibling leaves. This record gives the measurement made for it, its
result on release 1.2, the two fixes and the ECO made again with them.
Timing rests on the SRAMs' typical-only views, so every slack and arrival
here is an estimate.

1. Measurement
==============

``make clock_change START_DEF=... ECO_DEF=... CLOCK_CHANGE_DIR=...``
extracts both routed DEFs with the updated kit's rules, times each at SS
with the kit's Liberty in a session of its own (``scripts/clock_tree_dump.tcl``)
and compares them (``scripts/clock_change.py``). ``threshold_clock_change``
takes the kit ECO and the threshold ECO, and ``record_clock_change`` the
threshold ECO and ``build/aoa_record_eco/final/aoa_top.def``. The sessions
read the functional constraints as sign-off does.

A clock net is one that the database marks CLOCK or one that reaches a
sink, and a sink is a flip-flop or macro clock pin. A leaf is a clock net
that drives sinks. A leaf is changed when the ECO added or removed a pin
on it, or changed or resized its driver. A resized sink does not change
its leaf, and the report names such leaves. The comparison reports the
following items and fails when a sink on an unchanged leaf moves by more
than 2 ps, early or late.

======================== ==================================================
Item                     Content
======================== ==================================================
capacitance              total extracted capacitance of the clock nets,
                         count of nets in both whose capacitance changed by
                         more than 0.01 fF, largest changes
insertion delay          rising-edge arrival of every sink, mean by clock,
                         largest change on changed and unchanged leaves
unchanged leaves         those over the limit, with the net above each
tree                     each net above the sink that moved most, with its
                         change of capacitance and of its driver's arrival
======================== ==================================================

A dump that is missing, cut short or without a clock net's parasitics
fails with status 2. ``make clock_change_faults`` (run clock-faults-1)
compares five copies of the start's dump with the start: the clean copy
passed, and a leaf moved by 3 ps, a cut sink list, a clock net taken out
of the SPEF and a missing session file were each refused.

``make clock_spacing`` reports, by layer, the shapes of the nets that the
ECO routed (the change report's list) that stand closer to a clock wire
than the tree's rule. It judges nothing.

2. Release 1.2
==============

Run clock-change-1 measured release 1.2's threshold ECO (thr-eco-4, as
handed off) against the kit ECO and failed::

    total capacitance, fF                  4730.6     4886.3     +155.7
    nets in both whose capacitance changed by more than 0.01 fF: 301 of 768, 265 up by 144.1 fF in all
    clk_core      11955      374.3      387.3    +12.9     25.1
    clk_fabric      710      193.8      200.6     +6.8     10.2
    FAIL  clock change: 12440 sinks on 425 unchanged leaves move by more than 2.0 ps at SS,
          largest 23.96 ps at u_power.scaled_low\[6\]$_DFF_P_/CLK

Every sink on an unchanged leaf moved by more than 2 ps. The tree above
the worst sink showed where: ``clknet_1_0_0_clk_core``, one of the 18 nets
that carry the tree's rule ``CTS_NDR_0``, gained 3.5 fF and delayed
everything below it by 8.3 ps, and ``clknet_0_u_power__02965_`` gained
5.9 fF and delayed its leaves by another 11.0 ps.

The cause is the held route. It holds every wire that the ECO does not
change as special wiring, from which the router keeps only the layer's
default spacing, so the rule's double spacing was lost for the held clock
nets. Run spacing-1 (``scripts/clock_spacing.tcl`` on release 1.2)
counted 3,243 shapes of the routed nets within the rule's spacing of a
clock wire, near 310 clock nets, 236 of them beside the 18 nets with the
rule. None stood closer than the default spacing.

3. Fix of the held route
========================

Each held clock wire on the clock's layers, M4 to M7, gets a routing
obstruction along each long side, one default spacing off the wire and as
wide as the rule's extra spacing (24 nm on M4 and M5, 32 nm on M6 and M7).
This is the neighbouring track, so a new wire stands at least the rule's
spacing from the clock wire. Only 18 of the 768 clock nets carry
``CTS_NDR_0`` in the database, but every held clock net gets the
obstructions, since the leaves' arrivals move with their capacitance as
well. This keeps more space around the other 750 than the start's route
did. On M4, where the macros have their pins, the
obstructions keep 1 um off each macro. The obstructions overlap held wires
of other nets on those tracks, which the router reports at its end
although neither can move, so only violations that name a routed net are
counted. They exist in the scratch session only, since ``splice.py``
takes only the routed nets. Clock nets that are released and routed again
keep their own rule, and all 18 nets with ``CTS_NDR_0`` kept it in
thr-eco-6. None of them was routed again.

Two other ways were tried on stage 14 and not kept. Clock shapes grown by
the extra spacing merged with the wire into widths that the layers' width
tables forbid (72 nm on M4) and left 31,961 violations, and the retry
released 8,607 held nets. The tree's rule on every routed net made the
router give up the rule on 1,243 of its 1,462 nets.

The cost is small. The following table gives the held route's figures of
thr-eco-5 and thr-eco-6 beside release 1.2's build, at four threads on the
shared machine.

================================ ============ ================ ================
Figure                           release 1.2  thr-eco-5        thr-eco-6
================================ ============ ================ ================
obstructions, stage 14           none         32,994           33,126
held clock nets with them        none         692 of 769       691 of 769
obstructions, stage 15           none         36,576           37,066
nets routed, stages 14 to 17     1,463, 98,   1,462, 106, 30,  1,473, 84, 0, 0
                                 41, 18       0
router violations at the end     0            0                0
held route sessions, 14 to 17    49.4 s       49.6 s           30.4 s
stages 14 to 18                  130 s        185 s            120 s
changes (change report)          636 (0.71%)  642 (0.72%)      640 (0.71%)
================================ ============ ================ ================

The router's end reports also held 22,299 to 25,696 violations between
the obstructions and held wires, which were not counted. The stage times
vary with the machine's load (the final stage, which the fix does not
touch, took 22.8 s, 38.1 s and 30.4 s). Run thr-eco-5 kept the
obstructions off the macros on every layer, and run spacing-2 still found
58 routed shapes on M6 within the rule's spacing, the closest beside
``clknet_0_u_power__02965_``. Keeping them off the macros on M4 alone took
M6 and M7 from 78 to 30 such shapes in thr-eco-6.

4. Fix of the leaf buffer (R46)
===============================

The worst hold of release 1.2, +2.17 ps at FF on the scan input of
``u_peak.ram_valid`` from ``u_power.line_address[0]``, sits on
``clknet_leaf_3_u_peak__01027_``, whose buffer is the sibling that the new
leaf buffer ``thr_clkleaf_0`` is driven beside. The new buffer stood at
the centre of its 19 flip-flops, 38.7 um away, so its input wire hung on
the shared net ``clknet_2_1__f_u_peak__01027_``. ``make hold_end`` at FF
(runs hold-end-2 to hold-end-5) gave the figures of the following table.

======================================= ========= ============ ========== ==========
Figure at FF                            start     release 1.2  thr-eco-5  thr-eco-6
======================================= ========= ============ ========== ==========
hold slack at ``ram_valid``/SI, ps      +4.75     +2.17        +1.09      +4.03
capture clock at CLK, late, ps          240.7     253.3        245.5      242.0
data arrival, ps                        241.4     250.7        242.5      242.0
shared net's capacitance, fF            25.0      36.4         36.1       28.4
slew at the sibling's input, ps         17.2      22.6         22.5       18.9
shared net's driver to CLK, ps          62.3      66.9         66.8       63.6
======================================= ========= ============ ========== ==========

The shared net's capacitance is the timer's load at FF, pins included.
The ECO's load on that net made the change: below it the capture clock
took 4.6 ps longer. In release 1.2 the trunk's coupling also delayed the
launch, so the hold fell by only 2.6 ps, and once the spacing was kept
(thr-eco-5) it fell by 3.7 ps to +1.09 ps.

In thr-eco-6 the new buffer stands beside its sibling, so that the long
wire is the new leaf's own, and it is the tree's strongest buffer
(BUFx16f) in place of the sibling's BUFx12, to keep the new flip-flops'
clock slew. The shared net's extracted capacitance change at SS fell from
+9.7 fF to +0.7 fF, and the hold came back to +4.03 ps, 0.7 ps under the
start's.

5. Results
==========

The following table gives the clock change of each run against the kit
ECO at SS (clock-change-1 to clock-change-3).

========================================= ============== ============== ==============
Figure                                    release 1.2    thr-eco-5      thr-eco-6
========================================= ============== ============== ==============
tree capacitance change                   +155.7 fF      +73.5 fF       +65.2 fF
nets changed by more than 0.01 fF         301 of 768     265            264
mean arrival change, clk_core             +12.9 ps       +0.5 ps        +0.1 ps
mean arrival change, clk_fabric           +6.8 ps        +0.3 ps        +0.3 ps
largest change on an unchanged leaf       23.96 ps       13.50 ps       4.88 ps
sinks over 2 ps on unchanged leaves       12,440 on 425  398 on 17      360 on 13
routed shapes within the rule, M4 to M7   1,655          275            250
verdict                                   FAIL           FAIL           FAIL
========================================= ============== ============== ==============

The last row but one is that of spacing-1 to spacing-3.

Run thr-slack-1 passed ``slack``, ``electrical`` and ``clocks`` on
thr-eco-6. The following table gives its figures beside those of
release 1.2 (signoff-22).

=================================== ========================= =========================
Figure                              release 1.2, signoff-22   thr-eco-6, thr-slack-1
=================================== ========================= =========================
setup at SS, TT, FF (func)          +16.8, +108.6, +157.0 ps  +16.6, +103.3, +152.3 ps
hold at SS, TT, FF (func and shift) +18.9, +8.8, +2.2 ps      +20.5, +11.5, +4.0 ps
worst hold end at FF                ``u_peak.ram_valid``/SI   ``u_peak.ram_valid``/SI
clock slew at TT (limit 60 ps)      45.8 ps                   56.5 ps
port registers from the mean, SS    28.8 ps                   31.1 ps (limit 37.1)
changes, change report              636 (0.71%)               640 (0.71%)
=================================== ========================= =========================

The clock slew rose by 10.7 ps at ``u_peak.ue_thresh[9]``, one of the new
leaf's flip-flops, whose buffer now drives the 38.7 um wire. ``make
threshold_check`` passed the change count and failed ``except``, since
the frozen table's exceptions in ``signoff/aoa_threshold_eco.except.toml``
are those of thr-eco-4 and must be written again from thr-eco-6 (``make
threshold_except``).

6. Open
=======

The measurement still fails on thr-eco-6. The 360 sinks over 2 ps lie on
13 leaves of three kinds.

- Three leaves of ``u_power``'s clock gate ``_02965_`` move by up to
  4.88 ps. Their trunk ``clknet_0_u_power__02965_`` gained 0.9 fF and
  their own leaves about 1 fF, and these nets delay by about 2.5 ps per
  femtofarad. The added coupling comes from new wires at the rule's
  spacing or beyond it, and from the pin stubs on M2 and M3, which the
  obstructions leave at the default spacing so that the new cells' pins
  stay reachable (1,760 routed shapes within the rule's spacing there in
  spacing-3). Keeping a wider gap from such trunks was not tried.
- Nine leaves under ``clknet_2_1__f_u_peak__01027_`` move by 2.1 to
  3.8 ps. The new buffer's input pin still loads their shared net, whose
  driver's output arrives 1.3 ps later. A smaller master would load it
  less and drive the new leaf's longer wire worse, and was not tried.
- ``clknet_leaf_0_u_lane_15__u_lane__0434_`` gained 2.45 fF itself, and
  two of its sinks move by 2.50 ps.

A leaf whose sink was resized counts as unchanged, as the finding words
it. Eleven of the 38 sinks of ``clknet_leaf_7_u_peak__01027_`` are
resized, so part of its move is the repair's. Via pads and line ends of
the clock wires get no obstruction. The sessions time SS only, and the
ECO's own repair stages do not read the measurement. The rule check of
the held route has not been seen to fail, and the obstructions were
measured only by the spacing report, not by a fault. Sign-off's ``frozen``, ``record`` and the other checks were
not run on thr-eco-6, the exceptions file was not made again from it, and
the hand-off views were not made again.

7. Runs
=======

- clock-change-1: ``make clock_change`` on the kit ECO and release 1.2's
  threshold ECO (FAIL, section 2).
- clock-faults-1: ``make clock_change_faults`` (all five as expected).
- spacing-1 to spacing-3: ``scripts/clock_spacing.tcl`` (``make
  clock_spacing``) on release 1.2, thr-eco-5 and thr-eco-6.
- thr-eco-5: ``make threshold_eco`` from stage 14 on release 1.2's stage
  13, with the obstructions off the macros on every layer. Both ECO runs
  took the synthesis, the cones and the start as made (``make -o``) and
  the start's chain report from release 1.1's layout build, whose content
  the stage's checksum recorded.
- thr-eco-6: ``make threshold_eco`` from stage 13 with both fixes, in
  146 s; made again from stage 13 with the rule check of the held route,
  which gave the same stage 17 database and final DEF. The GDS was not
  made again.
- ``make threshold_report`` on thr-eco-5 first rebuilt the layout stages,
  the kit and the kit ECO in this build, since the start database is a
  prerequisite of its stages; the start database came out with the
  checksum that the patch stage had recorded.
- clock-change-2, clock-change-3: ``make threshold_clock_change`` on
  thr-eco-5 and thr-eco-6 (FAIL, section 5).
- hold-end-2 to hold-end-5: ``make hold_end`` at FF on the scan input of
  ``u_peak.ram_valid`` on the start, release 1.2, thr-eco-5 and thr-eco-6.
- thr-slack-1: ``signoff run signoff/aoa_threshold_eco.toml --only
  slack,electrical,clocks`` on thr-eco-6.

8. On the base with spare cells
===============================

Release 1.3 made the threshold ECO again on the base with spare cells and
the record ECO on it, both with the held route's clock spacing. Two more
changes came in there: the held route counts a violation between a held
wire and a cell, and releases that net (sign-off's routing and LVS checks
found two such shorts on thr-eco-7), and the new flops' leaf buffer stands
at their centre again, of the sibling's master, fed by a BUFx4 tap buffer
beside the sibling. With the leaf buffer beside the sibling, as in
thr-eco-6, the new flops on the new base stood 49 um from it and read
95 ps of clock slew at TT against 60 ps (signoff-30's first try). The
measurement of each ECO against its start at SS is given in the following
table.

========================================== ============== ============== ==============
Figure                                     thr-eco-7      thr-eco-8      rec-eco-3
========================================== ============== ============== ==============
run                                        clock-change-4 clock-change-5 clock-change-6
tree capacitance change                    +71.0 fF       +70.1 fF       +7.8 fF
clock nets changed by the ECO              16             17             0
mean arrival change, clk_core / clk_fabric +0.1 / +0.4 ps +0.0 / +0.4 ps -0.0 / +0.1 ps
largest move on an unchanged leaf          4.68 ps        3.45 ps        3.60 ps
sinks over 2 ps on unchanged leaves        413 on 14      150 on 10      17 on 2
verdict                                    FAIL           FAIL           FAIL
========================================== ============== ============== ==============

Both ECOs still miss the 2 ps bar. On thr-eco-8 the largest moves lie on
the record slice's and the peak unit's leaves, where the changed cones'
new wires run on M2 and M3 beside the clock pins' stubs, which the held
route leaves at the default spacing so that the pins can be reached. The
record ECO changes no clock net, and its 17 sinks over the bar lie on two
leaves of the record slice beside the new ``rec_data[31:28]`` wires.

9. Closed on lay-9
==================

On lay-9 the threshold ECO's 45 sinks over the bar (clock-change-10, up
to 3.19 ps) lay on leaves that the ECO had routed again whole, for a
resized flip-flop, for new flip-flops that joined and left them, or over
a new cell's pins. The ECO now holds its start's flip-flops through the
repairs, keeps the wires of nets whose pins and cells are unchanged, and
releases a clock net only where a violation names it. Its run thr-eco-11
passes (clock-change-13): every sink on the 443 unchanged leaves stays
within 1.78 ps at SS, with the tree's capacitance +58.7 fF. The record
ECO on it (rec-13, clock-change-14) keeps every unchanged leaf within
0.64 ps. ``own_checks.rst`` gives the runs.
