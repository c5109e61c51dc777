=====================================
Metal-Only Record ECO
=====================================

Release 1.3 puts the peak shift ``K`` (``u_peak.ue_thresh[11:8]``) into
bits 31 to 28 of every record, 0 for an aborted UE, and changes ``ID`` to
0x414F4103. The change is made in metal on the threshold ECO's database of
the base with spare cells. The changed cones are mapped onto spare cells,
and only spare cells and the loads of the changed end points are
reconnected. No cell is added, removed, resized or moved, fill included.

The first run, rec-eco-1, was made on a development copy: its start was a
threshold ECO of the base with spare cells built beside the release
build, and its twice-patched netlist came from a hand edit of the
threshold sources (``hold_next[31:28]`` and ``ID``) synthesized as
``threshold_synth`` does. rec-eco-2 and rec-eco-3 ran on the release
build, on the netlist of ``make record_synth`` from the record patches and
on the threshold ECO thr-eco-7 and thr-eco-8 (section 6).

1. Stages
=========

``make record_eco`` runs the stages of the following table on the start
database. Each saves a database and runs again only when the content of
one of its inputs has changed. The times are those of rec-eco-1 at four
threads.

================ ===================================================== ========
Stage            Work                                                  Time
================ ===================================================== ========
19_rec_cones     threshold and twice-patched netlists compared end     23 s
                 point by end point, changed cones written as a patch
20_rec_map       each copied gate mapped by function onto the spare    11 s
                 masters and the nearest free spares, then reconnected
21_rec_route     the changed nets routed with every other wire held    12 s
22_rec_repair    spare buffers on the setup and hold misses that the   56 s
                 change reaches, with a held route; a second round,
                 22_rec_repair2, buffers behind spare gates only
23_rec_final     final database, DEF and netlist, timing at SS, TT     34 s
                 and FF in both modes
================ ===================================================== ========

The cone comparison found 13 end points changed: the D inputs of
``u_peak.hold_data[31:28]`` and ``u_record.rec_data[31:28]``, and
``ahb_hrdata[0]``. Synthesis names the four ``hold_data`` flops anew
(``$_SDFF_PP0_`` for ``$_DFF_P_``), since they now take a synchronous
reset. With ``--renamed`` the start's flops keep their place, clock and
chain and take the new cone at D, so no spare flip-flop is used. The 21
copied gates map onto 27 spare cells. Each gate whose function a spare
master computes takes one cell. NOR3, NOR4, OAI32, AOI221 and A2O1A1I are
split into two or three cells by a disjoint decomposition, and each
mapping is checked against the gate's truth table.

From run rec-12 on, the map also replaces the copied cone of a changed end
point by one spare gate of nets that the change already reads, where that
gate gives the same function, and the repair moves a start net's own
slack-rich loads behind its shield buffer and releases wires only over
spare cells' pins (``reset_mend.rst``, section 5).

2. Changes
==========

The change report of ``make record_check`` on rec-eco-1 against the start
is given in the following table.

=========================== =================================================
Item                        rec-eco-1
=========================== =================================================
cells added, removed        0, 0
cells resized, moved        0, 0 (fill included, 519,365 instances)
spare cells reconnected     NOR2xp33 10, AND2x2 6, BUFx4 7, INVx1 4,
                            OAI22xp5 3, OR2x2 2, AO22x1 1, OAI21xp5 1
start cells, a pin moved    9: the D pins of ``hold_data[31:28]`` and
                            ``rec_data[31:28]``, the A pin of
                            ``ahb_hrdata[0]``'s output buffer
nets rerouted               144 (34 new, 64 with changed pins, 46 released
                            over the reconnected cells' pins)
masks touched               13: M1 to M7, V1 to V6
masks unchanged             M8, M9, V7, V8
supply (VDD, VSS)           unchanged
=========================== =================================================

Every net whose pins change is routed anew whole, and its old wires go
with it. The new wires keep to M2 and M3 for signals, but the old wires of
the start nets that gain a load reach up to M7, so that their removal
touches M4 to M7 as well. An extended route that keeps those wires and
routes only a branch to the new pins (``REC_ROUTE=extend``) was tried on a
development base with a 30 um spare grid. It left real violations (two
branches shorted at one spare cell, end-of-line and cut spacing, cut-back
stubs under the minimum area) and is not used.

3. Timing
=========

The route stage left the new hold_data cones 506.9 ps short at SS, since
the flops stand up to 168 um from ``u_peak.ue_thresh[11:8]``. The repair
put a spare BUFx4 beside the drivers of the start nets that feed the new
NOR2 gates and behind two of those gates. A second round put a spare
BUFx4 behind the NOR2 gates of ``hold_data[28]`` and ``[30]``. The timing
of ``23_rec_final`` is given in the following table. It rests on the SRAMs' typical-only
views and is an estimate.

============================== =================== =================== ===================
Figure                         after 21_rec_route  after one round     rec-eco-1 final
============================== =================== =================== ===================
worst setup, SS func           -506.9 ps           -39.1 ps            no miss
setup misses                   hold_data[31:28]    hold_data[28], [30] none
total negative setup, SS       n/a                 -57.8 ps            0
worst hold, SS and FF          +7.9 ps             +7.9 ps             no miss at any
                                                                       corner
============================== =================== =================== ===================

The figures of -40.3 ps and of a gain from -124 ps named in two earlier
commits of the repair and the spare map came from a layout whose second
repair round had joined two spare buffers on one net. The equivalence
check found the short, the net names were made unique, and the table
above is from the corrected runs.

Run so-rec-slack-2 (``signoff run --only slack,electrical`` of a local
draft of ``signoff/aoa_record_eco.toml``, out in ``build/so_rec_slack``)
read the final layout with sign-off's own extraction::

    FAIL  electrical   11 of 13 items passed, 379 s
            fail slew/func/SS: 3 pins over; worst spare_g074_nor2/B 0.3379 ns (at most 0.32), rebuffer22384/Y 0.3376 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 381 s
    figures: period_ns=0.741 setup_slack_ns=0.017909 hold_slack_ns=0.00514

The slew misses lie on the start net from ``rebuffer22384``, which the
change gave a spare NOR2 input far from its driver and which the repair
left alone, since it meets setup. Run so-rec-slack-1, on the layout of one
repair round, had read -12.6 ps of setup at ``hold_data[28]`` and seven
pins over the slew limit.

4. Checks
=========

The project's checks on rec-eco-1 gave the results of the following table.
The fault targets ran on the layout of one repair round, and the others on
the final one.

=========================== ==================================================
Target                      Result
=========================== ==================================================
``record_check``            PASS: metal only, exceptions file equal to the
                            committed one (no spare flip-flop clocked), no
                            barred cell
``record_check_faults``     7 of 7 faults caught: moved, resized, added and
                            moved fill, a start cell reconnected, a supply
                            stripe, an M8 segment
``record_scan_check``       PASS: 8 chains shift, 7 of 1,709 and one of 716
                            flops, unused spare flops outside the chains
``record_check_routed``     FAIL on scan alone: 206 unused spare flops in no
                            chain, as on the start; with the base's IR
                            estimate (``THR_IR_REPORT``) the rest passes
``record_equiv_routed``     no answer: the equivalence tool ended undecided after
                            15 minutes, no relation found between the
                            registers; 206 unused spare flops unpaired
=========================== ==================================================

Since the equivalence check gave no answer, the nine changed end points of
the final netlist were simulated against the twice-patched netlist on
4,096 random patterns, with the renamed flops given the synthesized names.
All nine agreed. That is evidence, not a proof.

On the development base, where the change first took spare flip-flops for
the renamed registers, four spare flops joined ``u_peak.u_hold_gate``'s
leaf and four ``clk_core`` chains, and ``record_scan_check`` passed with
chains of 1,710. The equivalence check then could not pair the registers,
which led to ``--renamed``.

5. Open
=======

See section 6 for the runs on the release build, which supersede this
list where they differ.

- The repair's rounds are heuristics: a second round free to buffer
  anywhere made the worst end -122.0 ps on the development copy, and a
  repeater halfway along a new wire made it worse, so both were dropped.
- Masks: 13 touched, since each net with changed pins is routed anew
  whole. The extended route that would keep the change on M1 to M3 and V1
  to V2 did not close (section 2).
- The equivalence of the final netlist with the twice-patched RTL is not
  proved by ``record_equiv_routed`` (no answer on rec-eco-1); sign-off's
  ``equiv`` and ``rtl`` checks judge it in section 6.

6. Runs on the release build
============================

rec-eco-2 ran the stages on the netlist of ``make record_synth`` (67,965
logic cells, proved equal to the twice-patched RTL by ``make
record_equiv``) and on thr-eco-7. Its repair left one new load of the
``ID`` read path at 355.6 ps of slew at SS, which the setup repair does not
see, since that path has slack to spare. The repair now also gives a net
that misses the slew limit a spare BUFx4, behind a reconnected driver or
beside a start driver for its new loads, with 10% of the limit in hand,
since a load at 314.7 ps against 320 ps passed the flow and sign-off's
extraction reads about 6% more. rec-eco-3 is the same change on thr-eco-8,
the threshold ECO of the release, and is the database of release 1.3's
views. Its figures are given in the following table.

=========================== ==================================================
Item                        rec-eco-3
=========================== ==================================================
end points changed          13: D of ``u_peak.hold_data[31:28]`` and
                            ``u_record.rec_data[31:28]``, ``ahb_hrdata[0]``
copied gates, spare cells   21 gates on 27 spares, and 8 spare BUFx4 of the
                            repair
spare cells reconnected     NOR2xp33 10, BUFx4 8, AND2x2 6, INVx1 4,
                            OAI22xp5 3, OR2x2 2, AO22x1 1, OAI21xp5 1
start cells, a pin moved    9, as in rec-eco-1
cells added, removed,       0 (fill included)
resized or moved
nets rerouted               149 (35 new, 63 with changed pins, 51 released
                            over the reconnected cells' pins)
masks touched               13: M1 to M7, V1 to V6; M8, M9, V7, V8 unchanged
flow's timing after repair  no setup, hold or slew miss at SS, TT and FF;
                            worst slew 276.5 ps at SS
clock change (SS)           +7.8 fF on the tree; 17 sinks on 2 leaves of the
                            record slice move by 2.0 to 3.6 ps (FAIL)
=========================== ==================================================

The routed check (``make record_check_routed``) passes, with the 206
unused spare flip-flops outside the chains as the check allows, and the
scan check shifts all 8 chains. ``make record_check_faults`` catches its
seven faults. The whole sign-off of ``signoff/aoa_record_eco.toml`` on
rec-eco-3 is signoff-31 (``release_1_3.rst``).

7. On the threshold ECO thr-eco-11
==================================

Run rec-13 made the record ECO again on thr-eco-11, the threshold ECO
that keeps its start's clock leaves (``own_checks.rst``). Its map stage
also connects a spare BUFx4 at the pins of ``ahb_hwdata[17]`` and
``ahb_hwdata[30]`` for the hand-off models, so it reconnects 93 cells (44
spares, 49 start cells) and reroutes 170 nets on the same 13 masks.
``make record_equiv_routed`` proves its netlist equal to the
twice-patched RTL, since the equivalence job now points the synthesis
stages' entries of the four renamed ``hold_data`` flops at the netlist's
names.
