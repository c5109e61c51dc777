=====================================
Peak-Relative Threshold ECO
=====================================

Release 1.2 adds the peak shift ``K = THRESH[11:8]`` to the first-path
search: the first path must exceed ``max(T, P >> K)`` for ``K`` of 1 to 15,
and ``T`` alone for ``K`` = 0 (section 1.8 of the Pamiers-AOA
Specification). It is made as a functional ECO on release 1.1's handed-off
database, the kit ECO kit-eco-5 on the updated kit. Release 1.1's RTL,
bench, model, constraints and flow are unchanged, so ``make`` still
rebuilds release 1.1.

1. Patch
========

The change of function, bench, model and documents is kept in four
patches under ``eco/threshold/``, which ``make threshold_src`` applies to a
copy of the sources in ``build/threshold/src`` (``eco/apply_patch.py``).
A patch that does not apply exactly fails the step.

================ ================================================================
Patch            Change
================ ================================================================
``rtl.patch``    the threshold word widened from 8 to 12 bits from ``THRESH`` to
                 the peak unit, the floor ``P >> K`` registered beside the
                 threshold, the walk's compare against both, ``ID`` 0x414F4102
``model.patch``  the model's search against ``T'``, with its own checks and a
                 comparison with release 1.1's model at ``K`` = 0
``bench.patch``  ``ID`` and a 12-bit ``THRESH`` in the register run, and the
                 peak shift run, which follows the released peak run in one
                 entry of the bench
``doc.patch``    the specification's search, resets and crossing, and the
                 interface's register table, reset and meeting requests
================ ================================================================

The patched RTL synthesizes to 67,981 cells against release 1.1's 67,814,
and the equivalence check proved the netlist equal to the patched RTL.
Synthesis adds 44 flip-flops: bits 11 to 8 of seven registers along the
configuration path and the 16-bit floor.

2. Stages
=========

``make threshold_eco`` runs the stages of the following table on the start
database. Each saves a database and runs again only when the content of
one of its inputs has changed. The times are those of thr-eco-4 at four
threads.

================= ===================================================== ========
Stage             Work                                                  Time
================= ===================================================== ========
12_thr_cones      release and patched netlists compared end point by    24 s
                  end point; changed cones written as a patch
13_thr_patch      cones copied in, dead gates removed, new cells placed 14 s
                  in free sites beside their fan-in with every start
                  cell locked, new flip-flops on the nearest clock
                  leaves of their clock gate and in its scan chains,
                  a leaf buffer of their own for those over 30 um
                  from their leaf
14_thr_route      the changed nets routed with every other wire held    27 s
15 to 17          three repair rounds, each within the change's reach,  91 s
                  each with a held route
18_thr_final      fill, final database, DEF and netlist                 21 s
================= ===================================================== ========

The cone comparison found 117 of 30,908 end points changed: 44 new
registers, 23 registers with a new cone (``first_found``, ``first_delay``
and ``first_power`` of the peak unit) and 6 bits of ``ahb_hrdata``. It
copied 192 gates and reused 97 start gates whose nets carry the same
function.

The router holds every wire that the ECO does not change as special
wiring in a scratch session from the DEF, routes the changed nets, and
splices their wires back into the database, so that only the changed nets
and those over the new cells' pins get new wires.

3. Changes
==========

The change report of ``make threshold_check`` on thr-eco-4 against the
start, with fill left out, and sign-off's own counts in signoff-18 are
given in the following table.

=============== =============================== ====================
Item            Change report                   Sign-off's frozen
=============== =============================== ====================
cells added     325, 44 flip-flops and one      325
                clock leaf buffer among them
cells removed   46                              46
cells resized   265, 41 of them moved           265
cells moved     0 start cells without a resize  41
changes in all  636, 0.71% of 89,564            677, 0.76% of 89,564
nets rerouted   1,377                           1,423
masks touched   base layers, M1 to M7, V1 to V6
supply (M8, M9) unchanged                       unchanged
=============== =============================== ====================

Sign-off counts a resized cell that the legalizer moved once as resized
and once as moved, where the change report counts it once. The block has
no spare cells, so the change adds and removes cells and touches the base
layers. The chains of ``clk_core`` grow from 1,704 flip-flops (1,703 in
chain 3) to 1,709 each, and the ``clk_fabric`` chain from 708 to 716.

4. What failed or was tried and not kept
========================================

- Comparing the netlists by structure alone marked 3,193 end points as
  changed, since synthesis restructures logic everywhere. Comparing
  values on random patterns gave the true 117.
- A cone that reused a start net matched on random patterns only made
  ``u_seq.ue_thresh[10]`` differ from the RTL in 4 of 16,384 patterns;
  signoff-16 failed ``equiv``, ``rtl`` and ``gatesim`` on it. A second,
  biased pattern set, a check that both nets read the same inputs and an
  exhaustive check of cones up to 20 inputs now decide a reuse.
- An incremental route of the whole database rerouted about 1,060 nets
  that the change does not touch. Routing the changed nets with every
  other wire held replaced it.
- Placing each new flip-flop after its nearest neighbour in its chain
  left the chains 21 flip-flops apart, which the routed check refuses;
  the new flip-flops now fill the chains of their clock to even lengths.
- Each new flip-flop first took its nearest start flop's clock leaf,
  which put 17 flip-flops of the peak unit on one leaf (75.1 ps of clock
  slew at TT in signoff-16, limit 60 ps). At most two a leaf gave
  104.4 ps, and the nearest leaf buffer, two a leaf at most, 110.4 ps at
  12 clock pins in signoff-17. The cause is the placement: the new
  flip-flops of the peak unit stand beside their fan-in, up to about
  100 um of wire from every leaf buffer of their clock gate. In thr-eco-4
  each new flip-flop over 30 um from its leaf buffer joins a group of
  those within 40 um, and each group gets a leaf buffer of its own at its
  centre, of the master of the nearest leaf buffer of the same clock gate
  and driven from that buffer's input net. One group formed, the 19 new
  flip-flops of the peak unit, and their clock pins read 45.8 ps at TT in
  signoff-18. Placing them near a leaf instead was not tried, since it
  would move them 40 to 100 um away from their fan-in.
  The ECO then changed 636 cells in place of 737, since the repair
  rounds resized fewer start cells (265 against 361).

5. Sign-off
===========

Run signoff-17 took the whole sign-off of ``signoff/aoa_threshold_eco.toml``
on thr-eco-3. It passed 29 checks and failed ``clocks`` on the clock slew
of section 4::

    FAIL  clocks       14 of 16 items passed, 622 s
            fail slew/func/TT: 110.41 ps (at most 60), u_peak.ue_thresh[9]$_SDFFE_PP0P_/CLK; 12 of 12685 pins over

On thr-eco-4, signoff-18 ran the clock, frozen, slack and electrical
checks, and signoff-22 the whole sign-off with ``--record``, which wrote
the figures of ``signoff.csv``::

    SIGNOFF PASS aoa_threshold_eco: 30 passed; not applicable: antenna, levels, faults, record

The release run signoff-25, on a clean clone with ``--release``, gave the
same timing, power and change figures, its ``record`` passing against
them (``release_1_2.rst``).

The following table gives its figures beside those of the start, the kit
ECO of release 1.1 (signoff-15), and those of signoff-17. Timing, power
and IR drop rest on the SRAMs' typical-only views and are estimates.

=================================== ========================= ========================= =========================
Figure                              Kit ECO 1.1, signoff-15   thr-eco-3, signoff-17     thr-eco-4, signoff-22
=================================== ========================= ========================= =========================
setup at SS, TT, FF (func)          +16.0, +121.6, +170.0 ps  +14.8, +113.0, +161.8 ps  +16.8, +108.6, +157.0 ps
hold at SS, TT, FF (func and shift) +24.2, +12.3, +4.8 ps     +13.4, +13.9, +5.4 ps     +18.9, +8.8, +2.2 ps
shift mode setup at SS, TT, FF      +0.72, +1.07, +1.26 ns    +0.73 ns at SS            +0.72, +1.06, +1.25 ns
port registers from the mean, SS    31.1 ps                   33.6 ps                   28.8 ps
clock slew at TT                    41.6 ps                   110.4 ps, 12 pins over 60 45.8 ps
slew and capacitance at SS          249.9 ps, 17.4 fF         251.9 ps, 17.5 fF         252.9 ps, 17.5 fF
static IR drop, VDD and VSS         1.75%, 1.64%              1.76%, 1.65%              1.75%, 1.65%
power on the workload, TT           110.8 mW                  110.9 mW (goal 111.4)     110.9 mW (goal 111.4)
clock, sequential, combinational    6.15, 14.73, 9.31 mW      6.21, 14.79, 9.33 mW      6.20, 14.79, 9.32 mW
core cycles per symbol              28,904                    28,904                    28,904
SLVT share of instances             1.4%                      1.7% (from the DEF)       1.6% (routed check)
changes, sign-off's count           n/a                       795 (0.89%)               677 (0.76%, goal under 1%)
mutants, all and control            93.3%, 90%                96.7%, 90%                96.7%, 90% (own bench
                                                                                        alone 93.3%, 90%)
bench run time in Verilator         74 s                      41.2 s                    36.3 s
=================================== ========================= ========================= =========================

The worst setup at SS is the enable of a steering RAM's clock gate
(``u_seq.delay[1]`` to ``u_steer_store.u_steer_ram[1]``'s gate). The
worst hold at every corner is the scan input of ``u_peak.ram_valid`` from
``u_power.line_address[0]``, a start path: +2.2 ps at FF, against +5.4 ps
at the worst end of signoff-17, with the limit at 0. The leaf buffer of
``u_peak.ram_valid`` hangs from the same net as the new leaf buffer, whose
pin and rerouted wire load that net; the change of its clock arrival was
not measured. The repair stages' own estimate at FF read +5.9 ps on this
path. The SLVT share
is that of the project's routed check on thr-eco-4 (1,346 of 82,149
instances, ``make threshold_check_routed``). The frozen table passed with
its 132 exceptions: the removed cells, the resized start cells that the
legalizer moved, the 44 flip-flops and the one leaf buffer added to the
clock tree. The bench ran the peak shift after the released peak run in
one entry, and coverage reached 99.7% of lines and 99.6% of branches.

6. Not done
===========

- The block has no spare cells, so the change adds, removes and resizes
  cells and touches the base layers.
- The hold at FF of the scan hop into ``u_peak.ram_valid`` is +2.2 ps,
  the least margin of the block; no repair round aimed at it, since it
  meets the limit.
- The placement of the new flip-flops near a leaf, the other fix of the
  clock slew, was not tried.

7. On the base with spare cells
===============================

Release 1.3 runs the same ECO on the kit ECO of the base with spare cells
(kit-eco-6), as thr-eco-7. Three changes made since release 1.2 take part
in it: the held route keeps the clock tree's double spacing and the new
leaf buffer stands beside its sibling (Clock Change of the ECOs, R44 and
R46), a cell that a repair round resizes back to its start cell in place
has its nets routed again, and a round repairs setup a second time only
where it misses. The result is given in the following table.

=============================== ======================== ========================
Figure                          thr-eco-4 (release 1.2)  thr-eco-7 (release 1.3)
=============================== ======================== ========================
start instances, fill left out  89,564                   92,785 (1,957 spares)
gates and flip-flops copied     192, 44                  191, 44
cells added, removed            325, 46                  333, 49
cells resized (moved)           265 (41)                 293 (44)
changes, change report          636 (0.71%)              675 (0.73%)
nets rerouted                   1,423                    1,372
spare cells used                none                     none
=============================== ======================== ========================

The first pass on the new base, with the earlier rounds, stopped at
extraction on an open net, ``u_peak._01324_``: a round had resized
``u_peak._05664_`` from AOI22xp33 back to its start cell AOI22xp5 in
place, so it counted as unchanged and kept wires that reached the other
cell's pin. Once such cells were routed again, the pass made 871 changes
(0.94% in the change report, about 1.03% in sign-off's count), since the
second round's setup repair resized 326 cells to bring one end from +1.4
to +11 ps, inside the 5 ps margin. With that repair kept to ends that
miss, the second round changed 12 cells instead of 322. The spares keep
their masters and places, and their tie nets stay connected.
