=====================================
Synthesis at 20 Lanes
=====================================

The trial synthesis counted 42,272 cells at ``LANES`` = 16, 45% under the
planned 78,000 with every unit at full function, so the sizing parameter
was raised to 20, the accepted value nearest the planned size. This record
compares the synthesis of the 20-lane RTL (commit d54e756, netlist
ccafd626) with that of the frozen 16-lane RTL (netlist b39f6cfa). Both ran
as ``make synth`` at SS with LVT and SLVT cells, the kept-register policy
and the functional constraints.

1. Cells per unit
=================

The cell guard's counts per unit are given in the following table.

==================== ========== ========== ==========
Unit                 16 lanes   20 lanes   Change
==================== ========== ========== ==========
MAC lanes            32,576     40,640     +8,064
``aoa_power``        5,623      7,652      +2,029
``aoa_peak``         5,490      5,471      -19
``aoa_steer_store``  2,225      2,221      -4
``aoa_ahb_regs``     1,903      1,908      +5
``aoa_coef_path``    1,651      1,673      +22
``aoa_ingest``       1,286      1,282      -4
``aoa_cdc``          663        662        -1
``aoa_seq``          609        602        -7
``aoa_tap_path``     598        595        -3
``aoa_record``       401        401        0
reset and top        24         23         -1
total                53,049     63,130     +10,081
==================== ========== ========== ==========

The 20-lane netlist holds 10,770 registers (9,087), 111 clock gates (99)
and 3,262 SLVT instances (5.2%). Its cell area is 7,362 um2 and the
macros' Liberty area 29,782 um2 (30,515.5 um2 by LEF).

2. Planned size
===============

A lane takes 2,032 cells in the kept-register netlist, against about
1,440 in the trial synthesis, whose registers were partly merged. The
power unit grew by 2,029 cells for the 512-bit double line that holds two
map banks and the 32 cell write selects. The plan's figure of about 59,000
cells took the trial's lane size, so the corrected planned size is the
measured 63,130 synthesized cells, 40% under the 105,000 at which the
synthesis step stops. No unit is cut or padded.

Synthesis estimates that the clock is missed by 35 ps on the lane
accumulator path (24 ps at 16 lanes, same logic), before placement and
repair.

3. Netlist after the transition limit
=====================================

The constraints later gained a 320 ps transition limit on the whole design
(``worst_slew.rst``), which makes synthesis buffer a few long nets. The
netlist of the same RTL then counts 63,420 cells (fca14477): 40,920 in the
lanes (2,046 each), 7,646 in ``aoa_power``, 22 buffers, 3,217 SLVT
instances (5.1%) and 10,770 registers as before, with a cell area of
7,373 um2. The frozen outline derived from ccafd626 holds it at 62.07% at
the floorplan, within the flow's tolerance of one point, and synthesis
estimates the clock missed by 18 ps before placement. This is the netlist
of every layout run from route-10 on.

4. Floorplan check on the new outline
=====================================

``make check_floorplan`` on the placed design of route-12 (the flow of
commit ed29e36 in the frozen outline) passed every line. Its main lines
are the following::

    PASS  utilization: 64.40% of the core (cells 8581.5, taps 212.5, macros 30515.5 of 61041.8 um2), allowed 61.0% to 70.0%
    PASS  outline: die 275.400 x 229.500 um, 1.200 wide for 1 high
    PASS  keep-out: M7 blocked from x 91.800 to 183.600 um, full height
    PASS  macros: 24 macros in R0 or MY as their columns face, on the manufacturing and macro grids
    PASS  scan: 2 clocks, 8 chains, 10764 flops, each chain on one clock, balanced
    PASS  slvt: 1645 of 67055 instances, 2.5% (at most 32%)
    PASS  ir: VDD drops 11.90 mV, 1.70% of the supply (at most 3.0%)

The ``ir`` line is the flow's own estimate from the power grid stage, not
the signed-off drop. It takes a throwaway placement with no clock tree,
3 mW in each of the 24 SRAMs and the cells at an input activity of 0.2.
Sign-off analyses the routed layout with the workload's activity, and
gave 2.29% on ``VDD`` and 2.22% on ``VSS`` for the frozen design
(signoff-7).
