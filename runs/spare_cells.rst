=====================================
Spare Cells in the Frozen Block
=====================================

Release 1.3 puts spare cells into the frozen block, so that a late change
of function can be made on the metal and via masks alone. The mix, count
and placement rules are derived in section 8 of the Pamiers-AOA
Specification. The RTL, the synthesized netlist (7372e4a1), the
constraints, the outline and the pins are release 1.1's. The flow gains
``flow/spare_cells.tcl``, which places the groups after global placement
and scan stitching, and a repair of slew and load at SS on the routed
design.

1. Placement
============

Each group holds two ``SDFHx1`` scan flip-flops, ten gates (NAND2, NOR2,
AND2, OR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2), ``INVx1``, ``INVx3``,
``BUFx2``, ``BUFx4``, two ``TIELOx1`` and one ``TIEHIx1``, all LVT. The
groups stand on a grid of 21.6 um tiles. A tile whose rows cover less than
half of it lies under macros and gets none. A tile gets four groups on the
half-pitch grid where at least 30% of its placed cells belong to the
sequencer, register block, crossings, peak unit or record slice, or where
an AHB or record port's pin lies on the core edge beside it, and one group
otherwise. ``make spare_picture`` marks the spares on a placement picture
of the routed block (``doc/spare_cells.png``): gates, buffers and tie cells
in red, flip-flops in blue.

.. image:: ../doc/spare_cells.png

The groups by master are given in the following table (spare-5, from
``build/layout/reports/spare_cells.rpt``).

==================== ====== ===========
Master (``_75t_L``)  Count  Area (um2)
==================== ====== ===========
``SDFHx1``           206    75.09
``NAND2xp5``         103    6.01
``NOR2xp33``         103    6.01
``AND2x2``           103    9.01
``OR2x2``            103    9.01
``AOI21xp5``         103    7.51
``OAI21xp5``         103    7.51
``AOI22xp5``         103    9.01
``OAI22xp5``         103    9.01
``AO22x1``           103    13.52
``XOR2xp5``          103    13.52
``INVx1``            103    4.51
``INVx3``            103    7.51
``BUFx2``            103    7.51
``BUFx4``            103    10.51
``TIELOx1``          206    9.01
``TIEHIx1``          103    4.51
total                1,957  208.74
==================== ====== ===========

The groups by region are given in the following table.

============================================ ====== =====
Region                                       Groups Dense
============================================ ====== =====
south band, register block, crossings, AHB   47     46
east channel, peak unit, record registers    31     28
MAC array column                             23     4
west channel                                 2      0
total                                        103    78
============================================ ====== =====

2. Runs
=======

The base was placed and routed five times, each on release 1.1's netlist
with four threads, as the following table shows.

========= ====== ================================================= ===========================================
Run       Groups Rule                                              Result
========= ====== ================================================= ===========================================
spare-1   70     one group a tile, four where 30% of the cells     signoff-26 PASS: setup +27.2 ps at SS, hold
                 are the late-change units                         +5.8 ps at FF, 110.28 mW
spare-2   106    spare-1, and every tile on the south and east     flow's setup at SS -2.45 ps at
                 core edges dense                                  ``u_ingest.beat_data[59]``, not signed off
spare-3   103    spare-1, and dense tiles beside AHB and record    signoff-27 FAIL: one slew of 333 ps at SS
                 port pins                                         (``electrical``), and ``record``
spare-4   106    spare-3 with dense tiles from 20% of the cells    stopped at the clock tree stage: two ingest
                                                                   port registers 39.3 ps from the mean
                                                                   arrival at SS
spare-5   103    spare-3, with the routed slew repair at SS        signoff-28 PASS with ``--record``
========= ====== ================================================= ===========================================

spare-2 made every tile on the two edges dense, including the south-west
tile beside the tap ports, where four groups pushed the ingest cells apart.
spare-3 takes the dense edge tiles from the pins of the AHB and record
ports instead. Its one failure was a net of the register block,
``net1810``, which the router took 142 um round, for 333 ps of slew at SS
against the 320 ps limit. The flow's ECO stage now repairs slew and load at
SS on the extracted wires, with 10% of each limit in hand, before its hold
repair at FF, and routes only the changed nets again. In spare-5 it added
four cells and resized four, and the worst slew at SS is 262.8 ps. spare-4
lowered the share that makes a tile dense to 20%, for more groups beside
the register block and sequencer, and broke the port-register arrival
limit at the tap inputs, so the 30% share was kept.

3. Results
==========

The frozen block with spares, against release 1.1's (route-17, signoff-14),
is given in the following table. Timing, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

================================== ======================== ========================
Figure                             Release 1.1, signoff-14  Spares, signoff-28
================================== ======================== ========================
setup at SS, TT, FF (func)         +35.7, +140.8, +185.7 ps +18.5, +152.3, +199.7 ps
setup at SS (shift)                +0.79 ns                 +0.71 ns
hold at SS, TT, FF (both modes)    +23.3, +11.7, +4.5 ps    +23.3, +15.3, +7.3 ps
port registers, ``clk_core`` SS    29.5 ps                  21.3 ps
clock-pin slew at TT               39.8 ps                  38.3 ps
slew and capacitance at SS         286.5 ps, 16.2 fF        262.8 ps, 14.5 fF
IR drop VDD, VSS                   1.73%, 1.62%             1.87%, 1.77%
power on the workload at TT        110.4 mW                 110.4 mW
cell area                          10,231.4 um2             10,455.2 um2
utilization at floorplan           63.34%                   63.34%, 63.68% with the spares
utilization placed, routed         not recorded, 67.12%     66.48%, 67.49%
SLVT share (routed check)          3.7%                     3.2% (2,681 of 85,077)
wire length                        928,445 um               932,832 um
================================== ======================== ========================

Setup at SS lost 17 ps. The worst path is now inside a lane,
``u_lane[5].u_lane.complex_second`` to ``even_q[22]``, and the flow's own
figure at SS fell from +30.0 to +3.8 ps at the peak unit's line value,
where the east channel's 28 dense groups stand among the peak unit's cells.
Sign-off's equivalence and RTL checks proved the netlist with spares equal
to the synthesized netlist and the RTL, so the frozen block differs from
release 1.1's by the spares and the placement and routing around them.
Every spare flip-flop stays out of the chains, with its clock tied low, and
the routed check accepts an unchained flip-flop only in that form (its
fault ``spare`` is caught).

4. ECOs on the new base
=======================

The kit ECO (kit-eco-6) and the threshold ECO (thr-eco-7) ran on the new
base with their methods, as the following table shows. The threshold
ECO's repair rounds now repair setup a second time only where it misses.
A first pass on the new base with the earlier rounds made 871 changes
(0.94% in the change report, about 1.03% in sign-off's count, which adds
the moved cells), because chasing the margin on one end at +1.4 ps resized
326 cells. That pass also stopped once on an open net: a cell resized back
to its start cell in place kept wires that reached the other cell's pin,
and such a cell's nets are now routed again.

=========================== ============================== ==============================
Figure                      Kit ECO                        Threshold ECO
=========================== ============================== ==============================
barred cells left           0                              0
changes                     331 other changes (0.36%)      333 added, 49 removed,
                                                           293 resized (44 of them moved):
                                                           675 (0.73% of 92,785)
spare cells used            none                           none
=========================== ============================== ==============================

Neither ECO uses a spare cell. The threshold ECO's method adds its cones as
new cells, and the 1,957 spares keep their masters, places and tie nets.

5. Not done
===========

No change of the threshold's size was made on the spares, so the share of
each region that such a change takes (section 8.3 of the specification)
rests on counts, not on a trial. The record ECO of release 1.3 is the one
metal-only change made on them.
