======================================
Fabric Reset View and Short Core Reset
======================================

Two reset faults were found on the RTL of release 1.3, with the threshold
and record patches applied, at 20 and 16 lanes.

- A low pulse on ``rst_fabric_n`` between ``clk_fabric`` edges hung a
  steering commit, a line fetch or a configuration transfer for good.
  ``aoa_cdc`` cleared the capture stages of the core's view of the fabric
  reset straight from the port, so such a pulse reset the core's side of
  the line, configuration and status handshakes while the fabric domain,
  which takes the port only at its clock edges, ran on. The core dropped
  the line answer or the configuration acknowledge, and neither side moved
  again.
- A ``rst_core_n`` pulse shorter than a few core cycles fired
  ``coefficient_path_depth`` one or two cycles after the synchronized reset
  fell. That reset lasts only two cycles after a short pulse, while the
  assertion's ``$past(mac_valid, 5)`` still reached samples from before it.

1. Fix
======

The core's synchronizer now takes a ``clk_fabric`` register,
``fabric_reset_sampled_n``, which samples the port at each rising edge, so
the core sees a fabric reset only when the fabric domain takes one. The
functional constraints lose the bound from ``rst_fabric_n`` into
``clk_core``, and the crossing entries of the four configurations name the
register in place of the port. ``coefficient_path_depth`` skips an edge
whose five cycles of history hold the core reset. The specification's
sections 2.3, 2.4 and 2.6 and the integration notes' section 3.1 give the
new edges.

The first form selected the port in scan mode with a multiplexer.
Synthesis built it as an OA222 with the consensus term, which joined the
port to the capture stages' clears with ``scan_mode`` low. Sign-off's
``crossings`` check found the port unlisted there, and ``slack`` timed a
recovery miss at every corner (run part-1)::

    fail recovery/func/SS: -0.51251 ns (at least 0), rst_fabric_n to u_cdc.u_core_view_reset.capture2$_DFF_PN0_/RESETN

The clear now takes the register ORed with ``scan_mode``, so that in scan
mode no shifting register drives it, and part-2 passed ``crossings``,
``slack`` and the other logic and timing checks.

2. Bench
========

The bench's fabric reset run took the core's view of a bus release from
the port and failed on the mended RTL (run fn-1). It now counts core edges
from the ``clk_fabric`` edge that ends the reset. The fabric reset run
ends with low pulses of 150 ps at six offsets from 100 to 850 ps after a
rising edge, in the eight cycles after the address phase of 48 line
commits, 48 fetches and 54 writes of ``GAIN``, ``THRESH`` and ``CTRL``.
Six of the writes are timed so that the request rises at a fabric edge
that a core edge meets, the only case in which the old RTL lost the
configuration acknowledge. A UE measured with the last values written
and the unchanged interrupt and count registers close the run. The core
reset run ends with pulses of 150, 1 and 650 ps, clear of core edges,
3,000, 11,000 and 20,000 cycles into symbol 0, and a UE whose record the
model checks. The run ``reset_pulses`` gives both parts alone, at 16 lanes
in ``make bench_lanes``.

The following table gives the new checks on the RTL before and after the
fix.

=============================== =================================================================== ======
Run                             Before the fix                                                      After
=============================== =================================================================== ======
``reset_pulses``, commits       commit of line 176, pulse 700 ps after the third edge of word 7's   pass
                                address phase: no response in 100 fabric cycles
``reset_pulses``, fetches       fetch of line 203, pulse 287 ps after the third edge: no response   pass
                                in 100 fabric cycles
``reset_pulses``, configuration write of ``GAIN``, pulse 850 ps after the third edge, request at    pass
                                meeting edges: ``STATUS.config_busy`` still set
``reset_pulses``, core pulses   ``coefficient_path_depth`` fails after each of the three pulses     pass
``core_reset``                  ``coefficient_path_depth`` fails at 62.7 us                         pass
=============================== =================================================================== ======

The bench's other assertions that read a history were read for the same
cause, and none needs a change. The record check is off while the core is
in reset, pulses included, and the bus checks follow the level that the
clock edges sample. No pulse lands while a count waits in the core to be
sent, and the timed configuration writes rely on a request latency of
three fabric edges, which the bench cannot see, so they would stop
reaching the narrow case if that latency changed.

3. Layouts
==========

The RTL change reaches every configuration, so each was made again by the
Makefile's stages: the frozen block, then the kit ECO, the threshold ECO
and the record ECO on it. Before the change, ``make`` rebuilt the four
layouts of release 1.3 on this machine with the threshold ECO's 691 changes
and the record ECO's 44 reconnections of thr-eco-8 and rec-eco-3 (run
base-1). Three route faults showed on the new base, and each was mended in
the route scripts.

- Detailed routing left two end-of-line faults on M2 between an input pin
  of ``u_power._14038_`` and the abutting flip-flop
  ``u_power.square_high_low[0][9]``. The stage let them pass to the
  project's route check, and the kit ECO stopped on them (lay-2). Routing
  the named net again, and then the 53 nets around it, left them as they
  were (lay-3, lay-4). Legalizing the cell again with a site of room on
  each side and routing its nets again cleared them in the kit ECO (lay-5),
  but sign-off's ``routing`` check then failed the frozen block itself
  (signoff-32, stopped)::

      fail rules/Lef58EolKeepOut/M2: 3 ... inst:u_power.square_high_low[0][9]$_DFF_P_ and u_power._07792_ at 251.480 9.324 um

  The same retry now runs after every detailed route of the flow, the
  routed repair and the kit ECO (``flow/common.tcl``). It moved that one
  cell, and detailed routing ended clean (lay-6).
- The record ECO's slew repair then released two read data nets of
  steering RAM 6 that pass near its spare buffers, and their wires shorted
  at the RAM's M4 pins at every margin of the held route (lay-6). A try
  that released every held wire within 1 um of such a violation raised the
  violations to thousands and was taken out (lay-7). The record ECO's
  repair now keeps nets on SRAM pins held unless a violation names them.
  The same rule on the threshold ECO left its patch route open (lay-8), so
  that ECO keeps releasing them. lay-9 closed every stage.

The ECOs on the new base compare with those of release 1.3 as the
following table gives.

============================== ========================== ==========================
Figure                         Release 1.3 (kit-eco-6,    New base (lay-9)
                               thr-eco-8, rec-eco-3)
============================== ========================== ==========================
Spare cells in the base        1,957 in 103 groups        2,014 in 106 groups
Kit ECO barred cells replaced  1,540                      2,773
Kit ECO other changes          331 (0.36%)                101 (0.11%)
Threshold ECO start instances  92,785                     90,895
Threshold ECO changes          365 added, 49 removed,     364 added, 51 removed,
                               277 resized (44 moved)     299 resized (44 moved)
Threshold, sign-off's count    0.79%                      0.83%
Record ECO reconnected         44 (35 spares)             54 (45 spares)
Record ECO nets rerouted       149                        169
Record ECO masks               13, M8, M9, V7, V8 kept    13, M8, M9, V7, V8 kept
Threshold clock change,        150 sinks on 10 leaves,    45 sinks on 5 leaves,
unchanged leaves over 2 ps     up to 3.45 ps              up to 3.19 ps
Record clock change,           17 sinks on 2 leaves,      none, largest 1.20 ps
unchanged leaves over 2 ps     up to 3.60 ps
============================== ========================== ==========================

The spare count follows the placement, since a tile is dense by the share
of its placed cells. The record ECO uses 17 spare ``BUFx4`` where it used
8, for slew on the longer nets to the record slice's spare gates in this
placement. The project's own checks on the new layouts passed: route,
floorplan and scan shift on the frozen block, the kit ECO's and the
threshold ECO's change counts, and the record ECO's metal-only check.

4. Sign-off
===========

Each configuration of lay-9 had a whole run with ``--record``. The runs
ended with the following lines::

    SIGNOFF PASS aoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aoa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aoa_threshold_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL aoa_record_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

The following table gives the main figures against those of release 1.3
before the mend (signoff-28 to signoff-31).

====================== ================================= =================================
Figure                 Before (signoff-28 to -31)        After (signoff-33 to -36)
====================== ================================= =================================
Setup at SS            +18.5, +19.8, +19.8, +18.7 ps     +32.2, +18.9, +15.1, -101.7 ps
Hold at FF             +7.3, +6.7, +6.7, +6.7 ps         +7.4, +6.2, +5.9, +5.9 ps
IR drop, VDD           1.87, 1.89, 1.89, 1.89%           2.19, 2.22, 2.22, 2.22%
Power at TT            110.44, 110.88, 110.96, 110.96 mW 110.30, 110.66, 110.73, 110.73 mW
Bench run time         27.4, 38.2, 47.5, 51.8 s          31.2, 39.1, 50.7, 88.0 s
====================== ================================= =================================

The columns give the frozen block, the kit ECO, the threshold ECO and the
record ECO in that order. The record ECO's run, which shared the machine
with CI run ci-8, failed ``slack`` alone::

    fail setup/func/SS: -0.10167 ns (at least 0), u_core_reset.settle2$_DFF_P_/QN to u_peak.hold_data[31]$_DFF_P_/D; 2 of 30344 endpoints miss, by 0.1083 ns in all

The map stage put the cone of ``hold_data[31]`` on spare gates 57 to 70 um
from the register. The path runs from the core reset through the
threshold ECO's ``u_peak.thr_06959`` (NOR2xp67, six loads, 309 ps of slew)
and five spare cells. The repair's two rounds of spare buffers took the
worst end from -367.2 to -156.9 ps in their own timing. A third round
(rec-10) found only a slew fix and left -136.5 ps, so it was taken out
again and the record ECO made anew as lay-9's. Its figures were
left out of ``signoff.csv``, which keeps signoff-31's for that
configuration. Timing, IR drop and power rest on the SRAMs'
typical-only views and are estimates. The IR drop rose by about 0.3
points in every configuration with the new placement, within the 3%
limit. The mutant draws leave survivors 8, 93 and 94.

The hand-off views were written again from the record ECO (handoff-10).
``make check_handoff`` passed 10 of 11 checks: ``driven`` found the late
SS model of ``ahb_hwdata[30]`` 11.41 ps more pessimistic in setup than the
flat block, over its 10 ps bound, because the timing repair replaced the
port's input buffer by a ``BUFx10`` 72 um from its pin (``handoff.rst``,
sections 13 and 14).

5. Record ECO mapped and repaired anew (rec-12)
===============================================

signoff-36's miss came from the map, not from too few buffers. The record
netlist builds ``hold_data[31]``'s D as an inverter of a net that the cone
comparison matched by value to the threshold ECO's reset NOR2
``u_peak.thr_06959`` (six loads), followed by a NOR2 with the abort term.
Bits 28 to 30 take one NOR2 each of ``u_peak._01376_`` (reset or abort)
and the threshold register's ``QN``. Three changes were made to the record
ECO's stages (commit db7bc1a), and the record ECO was made again on
lay-9's threshold ECO (rec-12). The base, the kit ECO and the threshold
ECO are unchanged.

- The spare map (``eco/record/spare_map.py``) replaces the copied cone of
  a changed end point that takes two spare cells or more by one spare
  gate of two nets that the change already reads, or that drive those
  nets' start gates, where that gate gives the end's net on two sets of
  4,096 random patterns and on every assignment of the leaves that either
  side reads (9 and 4 leaves here). ``hold_data[31]`` became
  ``NOR2(_01376_, thr_00130)``, as bits 28 to 30 are, and each
  ``rec_data[31:28]`` one NOR2 of the reset and the inverted field bit in
  place of an ``AND2x2`` and an inverter. ``make record_map_faults``
  shows the check refusing each of the five gates with another operand
  and with another master (10 of 10 caught).
- The repair's shield of a start net, a spare ``BUFx4`` beside its driver
  that takes the new loads, also takes the net's own loads with 100 ps of
  setup slack or more where another own load has less, and where the new
  loads lie within 150 um of the driver. No spare stands nearer than
  20.7 um to the ``ue_thresh`` registers, so a shield's own wire still
  loaded ``ue_thresh[9]``'s ``QN`` (24 loads, 18.5 fF) and left
  ``peak_floor[0]`` at -14.3 ps in the stage's timing. With 14 of its
  loads behind the shield, the ``QN`` keeps 10. A shield on the reset
  tree whose new loads lay 209 um away needed a second buffer for slew,
  and its own loads then missed by 4 ps, hence the 150 um reach.
- The repair's held route releases wires only over spare cells' pins. A
  start cell whose pin moves to another net had a wire on that pin, which
  the old net's unrouting frees. Releasing over those pins too rerouted
  158 nets in the peak unit's threshold logic, and a path through them
  lost 25 ps; the first round now releases 43.

The stages' own timing at SS went as the following table gives.

========================================== ============== ==============
Figure                                     lay-9          rec-12
========================================== ============== ==============
spare cells mapped from the copied gates   28             23
worst setup after the route                -367.2 ps      -207.4 ps
fixes, first and second repair round       14, 2          17, 2
worst setup, final                         -136.5 ps      +7.5 ps
worst hold, final                          +8.2 ps        +8.2 ps
========================================== ============== ==============

The change report of ``make record_check`` on rec-12: no cell added,
removed, resized or moved, fill included; 100 cells reconnected, 42 of
them spare cells (``BUFx4`` 19, ``NOR2xp33`` 14, ``OR2x2`` 3,
``OAI21xp5`` 2, ``AND2x2``, ``AO22x1``, ``AOI22xp5`` and ``OAI22xp5`` one
each) and 58 start cells with a pin moved; 161 nets rerouted (42 new, 70
with changed pins, 49 released); 13 masks touched, M8, M9, V7 and V8
unchanged. The own checks on rec-12 gave:

=========================== ==================================================
Check                       Result
=========================== ==================================================
``record_check``            PASS, the committed exceptions unchanged, no
                            barred cell
``record_check_faults``     7 of 7 faults caught
``record_map_faults``       10 of 10 faults caught
``record_scan_check``       PASS: 8 chains, 12,680 flops
``record_check_routed``     PASS
``record_clock_change``     PASS: every sink on the 462 unchanged leaves
                            within 1.40 ps at SS, tree capacitance +4.5 fF
``record_equiv_routed``     no answer (exit 2) after 10 minutes: no relation
                            found between the registers, 212 unused spare
                            flops unpaired
``check_handoff``           10 of 11 (handoff-11), ``driven`` failing on
                            ``ahb_hwdata[30]`` as on handoff-10
=========================== ==================================================

The whole sign-off of rec-12 with ``--record`` (signoff-37) ended::

    SIGNOFF PASS aoa_record_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS is +19.6 ps, on the base's path into the clock gate of
``u_power.u_map_ram[2]``; the record ECO's own worst end,
``peak_floor[0]``, reads +21.3 ps. Setup at TT and FF is +133.9 and
+186.9 ps, hold +15.0, +12.0 and +5.9 ps, the scan shift mode's setup at
SS +0.57 ns, the worst slew at SS 271 ps (``spare_g070_nor2/A``), the IR
drop 2.22% on VDD and 2.15% on VSS, and the power 110.73 mW against the
111.4 mW goal. The bench's runs took 77 s beside the equivalence run
below. The mutant draws leave survivors 8, 93 and 94. ``signoff.csv``
now holds signoff-37's figures for the record ECO. Timing, IR drop and
power rest on the SRAMs' typical-only views and are estimates. Two
timing-only runs on the way (rt-1 and rt-2, ``--only timing``) read
+6.3 ps with the map change alone and +19.6 ps with all three changes.

6. Release run from a clean clone
=================================

``make signoff`` ran on a clean clone of commit 21213ff with an empty HOME
and build folder, 152 min 34 s in all. The frozen block, the kit ECO, the
threshold ECO and the record ECO came out with final DEFs equal, byte for
byte, to those of lay-9 and rec-12 in the release build. The four whole
runs with ``--release`` (signoff-38 to signoff-41) ended::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_threshold_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_record_eco: 31 passed; not applicable: antenna, levels, faults

Their ``record`` checks compared the figures with ``signoff.csv``, and
slack, IR drop and power equal those of signoff-33 to signoff-35 and
signoff-37. The bench took under 40 s for the frozen block and the kit
ECO, and 63 s and 60 s for the threshold and record ECOs beside the own
checks. The run printed ``27 passed, 3 failed``. The three failed steps
are own checks whose misses stand in section 7: ``handoff``
(``check_handoff``, 10 of 11, ``driven``), ``change_threshold`` (45 sinks
on 5 leaves over 2 ps, up to 3.19 ps) and ``routed_record`` (no answer
after 15 minutes). ``routed_threshold`` proved the threshold ECO's routed
netlist equal to its patched RTL, ``change_record`` passed at 1.40 ps and
``faults_record`` caught every fault of the change report and the spare
map.

7. Not done
===========

- The three own checks that failed in the release run, the threshold
  ECO's clock change, ``record_equiv_routed`` and ``check_handoff``'s
  ``driven``, pass on the ECOs made again with their fixes
  (``own_checks.rst``).
- The bench run time of the threshold and record configurations is over
  the 40 s aimed at.
