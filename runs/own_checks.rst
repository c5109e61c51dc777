===================================
Own Checks of the Release 1.3 Build
===================================

The release run of commit 21213ff (``reset_mend.rst``, section 6) gave
SIGNOFF PASS for all four configurations, while three of the project's own
checks failed: the threshold ECO's clock change, the hand-off views'
``driven`` comparison and the record ECO's routed equivalence, which gave
no answer. This record gives the cause and the fix of each, the runs that
made and measured them, and the sign-off of the two configurations that
changed. The frozen block and the kit ECO are unchanged. Timing, IR drop
and power rest on the SRAMs' typical-only views and are estimates.

1. Clock change of the threshold ECO
====================================

Run clock-change-10 measured the threshold ECO of lay-9 as rebuilt at the
start (``make threshold_clock_change``) and failed as in the release
run::

    FAIL  clock change: 45 sinks on 5 unchanged leaves move by more than 2.0 ps at SS,
          largest 3.19 ps at u_peak.group_value\[2\]\[1\]$_DFF_P_/CLK

The worst leaf, ``clknet_leaf_5_u_peak__01029_``, gained 3.10 fF with its
pins unchanged, and its driver's output arrived 2.2 ps later. A comparison
of the two DEFs showed that the leaf had been routed again whole: the
second repair round resized its flip-flop ``u_peak.cell_value[0]`` to
``SDFHx2_ASAP7_75t_SL``, and a resized cell's nets lose their wires, the
clock net among them. Of the 64 clock nets whose wires changed, 59 had a
resized sink or a new pin, 4 had been released by the held route over a
new cell's pins, and one had lost its wires after a new flip-flop joined
it and left again for a new leaf buffer. The ECO resized 299 start cells,
149 of them flip-flops, 63 of which changed threshold voltage only.

The ECO's stages now do the following.

- The placement repair and the three repair stages hold every flip-flop
  of the start by dont_touch, so that no clock leaf of the start changes
  its load or its route. New flip-flops may still be resized.
- A cell resized in place to a master of the same size, pin shapes and
  obstructions, which is a threshold voltage swap, keeps its nets' wires.
  It is left out of legalization and of the held route's access zones.
- A net that ends the patch stage with its start pins, none of whose
  cells changed, keeps its wires.
- The held route releases a clock net only where a violation names it,
  not where its wires merely cross a new cell's pin.

The fixes were added one at a time, each ECO made from stage 13 and
measured against the kit ECO at SS, as the following table gives.

===================================== =============== =============== =============== ===============
Figure                                lay-9           thr-eco-9       thr-eco-10      thr-eco-11
===================================== =============== =============== =============== ===============
fix added                             none            flops held,     start pins      clock nets
                                                      swaps kept      kept            not released
start cells resized, placement repair 288             142             142             142
nets unrouted by the patch            790             392             385             385
clock nets with new wires             64              36              30              23
tree capacitance change               +70.9 fF        +66.8 fF        +60.3 fF        +58.7 fF
largest move on an unchanged leaf     3.19 ps         2.81 ps         2.98 ps         1.78 ps
sinks over 2 ps on unchanged leaves   45 on 5         52 on 3         19 on 1         none
measurement                           clock-change-10 clock-change-11 clock-change-12 clock-change-13
===================================== =============== =============== =============== ===============

In thr-eco-9 and thr-eco-10 the leaves left over the bar sat mostly under
``clknet_2_1__f_u_peak__01027_``, which feeds the new leaf's tap buffer
and gained 1.36 fF (0.8 ps at its driver's output). In thr-eco-9 all three
had been routed again with their pins unchanged, and in thr-eco-10 the
one left, ``clknet_leaf_2_u_peak__01027_``, had been released by the held
route over a new cell's pins. In thr-eco-11 no clock net is released,
the 23 clock nets with new wires are those with new pins, and every sink
on the 443 unchanged leaves stays within 1.78 ps.

Holding the start's flip-flops costs the repair more work. The routed
patch started at -48.2 ps of setup at SS, the first
repair round left -3.4 ps, and the second met it at +5.3 ps with hold at
+7.9 ps. The change count fell, as the following table gives, in
sign-off's ``frozen`` count against the kit ECO and in the ECO's own
change report (``make threshold_check``).

========================= ======================= =======================
Change                    lay-9 (signoff-35)      thr-eco-11 (signoff-42)
========================= ======================= =======================
cells added               364                     361
cells removed             51                      49
cells resized             299                     144
cells moved               44                      25, all of them resized
sign-off's share          0.83% of 90,895         0.64% of 90,895
own change report         714 (0.79%)             554 (0.61%)
========================= ======================= =======================

The frozen table's exceptions (``signoff/aoa_threshold_eco.except.toml``)
were written again from thr-eco-11 by ``make threshold_except``.

2. Hand-off views under the driving cells
=========================================

Run handoff-11's ``driven`` check failed on ``ahb_hwdata[30]``, whose late
model read 11.41 ps less setup slack at SS than the block under the
written driving cell (``BUFx2_ASAP7_75t_L``), over the check's 10 ps
bound, and 10.10 ps at TT. ``ahb_hwdata[17]`` read 9.63 ps. Both ports'
first cells, input buffers that the timing repair of the base sized up,
stand over 60 um from their pins on the south edge, so the model shows
16.3 and 14.5 fF of wire as one lumped load on the SoC's driver, where
the block has a distributed wire.

The record ECO's map stage now connects the nearest free spare
``BUFx4_ASAP7_75t_L`` within 20 um of each port named in
``REC_PORT_BUFFERS`` between the pin and the port's old load: spare
``spare_g064_buf4`` 10.1 um from ``ahb_hwdata[17]`` and
``spare_g069_buf4`` 8.9 um from ``ahb_hwdata[30]``. This is a metal-only
change like the rest of the record ECO.

Run handoff-12 made the views from the record ECO of rec-13 (section 4),
and ``make check_handoff`` passed all 11 checks::

    PASS  driven: no model reads more slack than the flat block under the written SDC's driving cells
          at SS, TT, FF, on either data edge: setup gaps -8.40 ps (ahb_hwdata[29], SS) to -0.10 ps
          (ahb_haddr[5], SS) over 1824 slacks; ...
    check_handoff: all 11 checks passed

``make views`` copied them, so the committed views are those of
handoff-12. Against handoff-11's views, 187 arcs of the late model at SS
moved by more than 2 ps or 1% (168 in the early model, 178 and 154 at TT,
164 and 142 at FF), as ``scripts/compare_models.py`` gives. The largest
are these.

- The clock-to-output arcs of nine of ``ahb_hrdata[15:1]``, 15.6 to
  85.3 ps later (``ahb_hrdata[15]`` the most), and of nine other read data
  bits by under 9 ps either way.
  The threshold ECO's repair sized two inverters of the read select path,
  ``rebuffer4741`` and ``u_ahb_regs._1643_``, from ``INVx2`` to ``INVx1``,
  where lay-9's had sized ``u_ahb_regs._1642_`` up instead. The worst
  such output, ``ahb_hrdata[15]``, keeps 555 ps of setup slack at SS.
- ``ahb_hrdata[0]``, up to 78.3 ps earlier, through the record ECO's
  spare gates of the ``ID`` read path and a spare buffer after them.
- The hold and setup tables of ``ahb_hwdata[17]`` and ``ahb_hwdata[30]``,
  whose hold constraints fell by up to 36.6 ps behind the new buffers,
  and of the other AHB write data inputs, which moved by up to 47.0 ps
  (``ahb_hwdata[8]``) where the threshold ECO's cells of ``THRESH[11:8]``
  changed their paths.

The margins under the written driving cells are those of the integration
notes, section 8.4.

3. Routed equivalence of the record ECO
=======================================

``make record_equiv_routed`` ended undecided::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, ...

The record ECO keeps ``u_peak.hold_data[28]`` to ``[31]`` as the
threshold ECO's ``$_DFF_P_`` flops, each with a new cone that holds the
synchronous reset, while the twice-patched synthesis names them
``$_SDFF_PP0_``. The synthesis stages that guide the proof map each
register of the RTL to a netlist register by name, and four of those
names were missing from the netlist. The equivalence job now points each
such entry at the netlist's only flop of the same name without the
synthesis suffix, and prints how many it renamed. The job's keys, and so
its claim, are unchanged: mode replace with free registers, ``scan_en``
held at 0, pulses on clocks and resets not checked.

On rec-13 the proof passed in 17 s at four threads::

    equivalence: 4 ladder entries renamed to the netlist's flops
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0; ...

With ``hold_data[28]``'s D pin joined to bit 29's D net in a copy of the
netlist, the same job ended with no answer after 13 min 25 s (exit 2),
so the check fails on that fault (run eq-fault-1). It fails with the same
words as before the fix, so the message alone does not tell a naming
fault from a logic one. ``make threshold_equiv_routed`` proved
thr-eco-11's netlist, with no entry renamed.

4. Record ECO on thr-eco-11
===========================

Run rec-13 made the record ECO on thr-eco-11 with the port buffers of
section 2 (``make record_eco``, ``make record_check``).

================================= ======================== ========================
Figure                            rec-12                   rec-13
================================= ======================== ========================
cells reconnected                 100 (42 spares, 58 start 93 (44 spares, 49 start
                                  cells)                   cells)
spare cells by master             BUFx4 19, NOR2 14, OR2   BUFx4 21, NOR2 14, OR2
                                  3, OAI21 2, AND2, AO22,  3, OAI21 2, AND2, AO22,
                                  AOI22, OAI22 1 each      AOI22, OAI22 1 each
nets rerouted                     161                      170
masks touched                     13, not M8 M9 V7 V8      13, not M8 M9 V7 V8
own timing, setup at SS           +7.5 ps                  +1.2 ps
clock change (unchanged leaves)   within 1.40 ps           within 0.64 ps
================================= ======================== ========================

``make record_clock_change`` (clock-change-14) passed with the tree's
capacitance +3.8 fF.

5. Sign-off
===========

Each changed configuration had a whole run with ``--record`` on the sources of commit
caa8449: signoff-42 for thr-eco-11 and signoff-43 for rec-13.

::

    SIGNOFF PASS aoa_threshold_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aoa_record_eco: 30 passed; not applicable: antenna, levels, faults, record

The following table gives their figures beside those of the release run
of commit 21213ff on lay-9 and rec-12 (signoff-40 and signoff-41).

================================ ================= ================= ================= =================
Figure                           threshold, before threshold, now    record, before    record, now
================================ ================= ================= ================= =================
run                              signoff-40        signoff-42        signoff-41        signoff-43
setup at SS, func                +15.1 ps          +16.0 ps          +19.6 ps          +16.6 ps
setup at TT and FF, func         +133.2, +186.9 ps +134.2, +186.7 ps +133.9, +186.9 ps +133.8, +186.7 ps
hold at SS, TT and FF            +15.0, +12.0,     +15.5, +12.4,     +15.0, +12.0,     +15.5, +12.4,
                                 +5.9 ps           +3.8 ps           +5.9 ps           +3.6 ps
scan shift setup at SS           +0.80 ns          +0.77 ns          +0.57 ns          +0.61 ns
worst slew at SS                 245.8 ps          246.5 ps          271.0 ps          275.8 ps
clock slew at TT                 42.5 ps           39.0 ps           42.4 ps           39.0 ps
port registers, clk_core         30.7 ps           30.6 ps           30.5 ps           30.4 ps
IR drop, VDD and VSS             2.22%, 2.15%      2.22%, 2.15%      2.22%, 2.15%      2.22%, 2.15%
power at TT                      110.73 mW         110.73 mW         110.73 mW         110.73 mW
frozen changes                   758, 0.83%        579, 0.64%        none              none
bench run time                   63 s              58.6 s            60 s              78.0 s
================================ ================= ================= ================= =================

The worst setup at SS is the base's path into the clock gate of
``u_power.u_map_ram[2]`` in both new runs. The worst hold at FF is now the scan
input of the threshold ECO's flip-flop ``u_peak.peak_floor[15]``, from
``u_peak.word[66]``. The clock slew fell with the unchanged leaves. The
record ECO's worst slew, 275.8 ps, is at ``spare_g070_nor2/A``. The bench
ran beside the project's own checks in both new runs. Timing, IR drop and
power rest on the SRAMs' typical-only views and are estimates.

6. Release run from a clean clone
=================================

``make signoff`` ran on a clean clone of commit fcd6391 with an empty
HOME and build folder, 139 min 3 s in all, beside a CI run during its
build steps (ci-10). The frozen block, the kit ECO, the threshold ECO and
the record ECO came out with final DEFs equal, byte for byte, to those of
lay-9, thr-eco-11 and rec-13 in the release build, and the hand-off views
equal to the committed ones. The four whole runs with ``--release``
(signoff-44 to signoff-47) ended::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_threshold_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_record_eco: 31 passed; not applicable: antenna, levels, faults

Their ``record`` checks compared the figures with ``signoff.csv``, and
setup at SS (+32.2, +18.9, +16.0 and +16.6 ps), hold, IR drop and power
equal those of signoff-33, signoff-34, signoff-42 and signoff-43. The
bench took 35.9, 42.0, 51.0 and 47.8 s beside the own checks. The run
printed ``30 passed, 0 failed``: every own check passed, among them
``handoff`` (11 of 11), ``change_threshold`` (within 1.78 ps),
``routed_record`` (proved) and ``handoff_faults``.

7. Runs
=======

- clock-change-10: ``make threshold_clock_change`` on lay-9's threshold
  ECO as rebuilt: FAIL, 45 sinks on 5 leaves, up to 3.19 ps.
- thr-eco-9 to thr-eco-11: ``make threshold_eco`` from stage 13 with the
  fixes of section 1 added in turn; clock-change-11 to clock-change-13
  measured them.
- rec-13: ``make record_eco`` on thr-eco-11 with the port buffers;
  clock-change-14: ``make record_clock_change`` on it, PASS.
- handoff-12: ``make handoff check_handoff`` on rec-13: 11 of 11.
- routed-equiv-1 and routed-equiv-2: ``make record_equiv_routed`` on
  rec-13 and ``make threshold_equiv_routed`` on thr-eco-11: both proved.
- eq-fault-1: the equivalence job on rec-13's netlist with one D pin
  moved: no answer, the check fails.
- signoff-42 and signoff-43: whole sign-off of thr-eco-11 and rec-13 with
  ``--record``: SIGNOFF PASS.
- signoff-44 to signoff-47: ``make signoff`` on a clean clone of commit
  fcd6391: SIGNOFF PASS with ``--release`` for all four configurations,
  30 of 30 steps.
