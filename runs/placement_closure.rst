=====================================
Placed Timing Closure
=====================================

The placement of the final RTL (run place-4) met the 5% bar at -9.8 ps, but
two more placement seeds of the same netlist gave -90.2 ps and -172.0 ps,
so the margin was not real. The runs below looked for the causes. All are
at SS with the functional constraints, ideal clocks and placement
parasitics, and rest on the derated typical SRAM views, so every slack is an
estimate. Seeds change only the global placement's random seed, in scratch
copies of the flow.

1. Causes
=========

- The worst paths were adder chains of FAx1 cells in the lane's
  partial-product rows, accumulators and complex adders, in the power
  unit's squares and on the sequencer's shift output. FAx1 is the kit's
  only full adder and has one drive strength, so repair could not upsize
  one that drove a long wire: a bit took 30 to 50 ps, and one output took
  about 200 ps into 7 fF.
- Global placement leaves some cells over the RAMs, and legalization moved
  them up to 36 um. In one run it split a lane-13 accumulator cluster to
  both sides of a steering RAM: repair had reported +54 ps, and after
  legalization the path stood at -214 ps.
- Synthesis spends all spare time on area, so a netlist that met its own
  estimate missed by whatever the estimate's wires left out.
- The flow timed scan_en at 40% of the period in the functional mode and
  built a tree of about 3,000 buffers for it, although sign-off holds
  scan_en low in that mode and times it at 10 ns in the shift mode.

2. Fixes
========

- FAx1 is barred in synthesis, with its reason in the script.
- Synthesis builds late paths with a 1.10 derate against the 1.05 of layout.
- Detailed placement repairs setup once more after the first legalization
  and legalizes again; the second legalization moved nothing.
- The flow's own constraints cut setup from scan_en, with its reason; hold
  on the scan paths stays timed. The scan_en tree fell to about 440 cells.

Two RTL changes were tried and not kept: a power unit with 6-bit square
pieces and one more stage, and lane products written as 8 by 4 operators.
Both passed their unit benches, and both placed worse once FAx1 was barred.

3. Results
==========

The following table gives the worst slack over the seeds of each variant.

========= ========= ================================== ========================================== ===========
Variant   Netlist   Change                             Worst slack, seeds 1 to 5 (ps)             Placed SLVT
========= ========= ================================== ========================================== ===========
base      b0004779  commit 84744f0                     -9.8, -90.2, -172.0                        12.6-19.2%
e1        357e8595  synthesis derate                   -0.5                                       14.1%
e6        089fb2fb  derate and FAx1 barred             +52.8, +31.1, +65.5, +27.5, +36.9          2.4-6.6%
e7        dd0b0588  FAx1 barred, no derate             +35.7, +42.7, -32.2                        3.3-4.9%
fs        089fb2fb  e6 without repair after legalizing +4.1, -66.6, -26.9, +39.4, -24.0           1.8-3.0%
final     089fb2fb  e6 with repair after legalizing    +46.8, +73.1, +77.1, +43.0, +66.1          1.2-4.0%
========= ========= ================================== ========================================== ===========

The final netlist has 53,153 cells (26% more than with FAx1), 5.2% SLVT
instances at synthesis and a design area of 38,033 um2 at 64% utilization.
It is proved equal to the RTL. The worst path of each group in the final
run, seed 1, is given in the following table.

=================================== ============== ===================================
Group                                   Slack (ps) Endpoint
=================================== ============== ===================================
coefficient path                            +136.1 ``u_lane[12]`` operand_coef_re[1]
tap broadcast                                +88.1 ``u_lane[14]`` operand_tap_im[7]
map read into the peak unit                 +101.1 ``u_peak`` word[164]
map update into the power unit               +68.5 ``u_power`` line[4]
tap inputs, ``tap_ready``            +96.3, +159.3
``rec_ready``, ``rec_data``         +108.3, +103.8
AHB inputs and outputs              +652.8, +467.0
worst of all                                 +46.8 ``u_lane`` complex_i
=================================== ============== ===================================

4. Not judged
=============

Hold, the clock tree and routing are outside these runs.
