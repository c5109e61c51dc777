=====================================
Release 1.2
=====================================

Release 1.2 is the design and flow of commit d2baf14. ``make signoff`` on
a clean clone of that commit, with an empty build folder and an empty
HOME, rebuilt the frozen block of release 1.1 from its RTL to GDS and ran
its whole sign-off, took the kit update ECO to its GDS and ran its whole
sign-off, applied the threshold patches, synthesized the patched RTL, took
the threshold ECO to its GDS and hand-off views and ran its whole
sign-off, with the project's own checks of all three. The three
sign-offs ran with ``--release`` and nothing is listed as pending. The run
took 91 minutes, with four threads a session and eleven a sign-off,
alone on the machine. Timing, power and IR drop rest on the SRAMs'
typical-only views and are estimates. Later commits change documents and
records only.

Release 1.2 differs from release 1.1 (commit e4e310d) by the threshold
ECO alone: the peak shift ``THRESH[11:8]`` of the first-path search, kept
as patches in ``eco/threshold/`` and made as a functional ECO on release
1.1's database (``threshold_eco.rst``); the hand-off views of the
threshold ECO (``handoff.rst``, sections 10 and 11); and CI in two chains
(CI Time record). Release 1.1's RTL, bench, model, constraints and flow
are unchanged, and the run rebuilt its frozen block and kit ECO exactly.

1. Verdicts
===========

The release's sign-off runs are signoff-23 (``signoff/aoa.toml``, the
frozen block of release 1.1), signoff-24 (``signoff/aoa_eco.toml``, its
kit ECO, the start of the threshold ECO) and signoff-25
(``signoff/aoa_threshold_eco.toml``, the threshold ECO). They ended with
the following lines::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_threshold_eco: 31 passed; not applicable: antenna, levels, faults

Frozen has nothing to judge for the frozen block, and no configuration
has an antenna rule, a hardened sub-block or a planted fault of its own.
The kit ECO's views are no longer built by its configuration, so its
``rebuilt`` has nothing to judge; the threshold ECO's configuration
builds the views of release 1.2 and judges them.

An earlier clean-clone run of commit 6e5bd1e (signoff-19 to signoff-21)
signed off ``aoa`` and ``aoa_eco`` and failed the threshold ECO's
``record`` alone, since the figure of the change-count goal, added in that
commit, was not yet in ``signoff.csv``. Run signoff-22 recorded it with
the rest of the threshold ECO's figures, and commit d2baf14 carries them.

2. Steps
========

``scripts/ci.sh signoff`` ran the steps of the following table and printed
``21 passed, 0 failed``. The first four run in turn; then the three sign-offs run
one after another in one chain, beside the chain of the own checks.

==================== ============================================================
Step                 Command
==================== ============================================================
layout               ``make route gds``
kit                  ``make kit kit_eco check_eco check_eco_faults kit_eco_gds``
threshold            ``make threshold_synth threshold_equiv threshold_eco
                     threshold_gds threshold_check``
handoff              ``make -j2 handoff check_handoff``
signoff              ``signoff run signoff/aoa.toml --release -j 11``
signoff_eco          ``signoff run signoff/aoa_eco.toml --release -j 11``
signoff_threshold    ``signoff run signoff/aoa_threshold_eco.toml --release -j 11``
route                ``make check_route check_route_faults``
floorplan            ``make check_routed``
routed               ``make equiv_routed``
scan                 ``make scan_check``
xcheck               ``make xcheck``
clocks               ``make clock_report``
floorplan_eco        ``make check_routed_eco``
scan_eco             ``make scan_check_eco``
clocks_eco           ``make clock_report_eco``
handoff_faults       ``make check_handoff_faults``
routed_threshold     ``make threshold_equiv_routed``
floorplan_threshold  ``make threshold_check_routed``
scan_threshold       ``make threshold_scan_check``
clocks_threshold     ``make threshold_clock_report``
==================== ============================================================

The project's own checks of the run printed, among their lines:

- ``route``: router violations 0, and after the hold ECO no setup or hold
  miss at SS, TT or FF in either mode; the four faulted reports were each
  caught.
- ``floorplan``, ``floorplan_eco`` and ``floorplan_threshold``:
  utilization 67.12%, 67.12% and 67.18% of the core, no wire in the M7
  keep-out, SLVT 3.7% (3,058 of 81,860), 1.4% (1,186 of 81,870) and 1.6%
  (1,346 of 82,149); 8 chains of 12,635, 12,635 and 12,679 flip-flops.
  The ``ir`` lines are the flow's estimate at the floorplan, not the
  signed-off drop.
- ``routed`` and ``routed_threshold``: the routed netlists proved
  equivalent to the synthesized and the patched synthesized netlists; the
  ``threshold`` step proved the patched netlist equal to the patched RTL.
- ``scan``, ``scan_eco`` and ``scan_threshold``: every bit of the 8 chains
  shifted through.
- ``kit``: 0 barred cells left, 37 other changes; the three faulted ECOs
  were each caught. ``threshold``: 636 changes in the change report
  (0.71% of 89,564), no start cell moved, M8 and M9 as they were, the
  committed exceptions equal to the result's, and no barred cell left.
- ``handoff``: ``check_handoff: all 11 checks passed``; ``handoff_faults``
  caught all 12 faults. The views built equal the committed ``views/``,
  which sign-off's ``rebuilt`` judged.
- ``clocks``, ``clocks_eco`` and ``clocks_threshold``: the clock reports
  ended; their largest clock pin slew at TT is 39.8, 41.6 and 45.8 ps.

3. Figures
==========

The following table gives the main figures of the threshold ECO beside
those of its start, the kit ECO, from the same run. The frozen block's
figures equal those of release 1.1 (``release_1_1.rst``), its layout
being route-17's again, except the bench's run time. Every figure of the
threshold ECO equals that of signoff-22, recorded in ``signoff.csv``,
except the mutant scores, which the release counts with the own bench
alone, and the bench's run time.

=================================== ========================= =========================
Figure                              Kit ECO 1.1, signoff-24   Threshold ECO, signoff-25
=================================== ========================= =========================
setup at SS, TT, FF (func)          +16.0, +121.6, +170.0 ps  +16.8, +108.6, +157.0 ps
hold at SS, TT, FF (func and shift) +24.2, +12.3, +4.8 ps     +18.9, +8.8, +2.2 ps
shift mode setup at SS, TT, FF      +0.72, +1.07, +1.26 ns    +0.72, +1.06, +1.25 ns
port registers from the mean, SS    31.1 ps, 6.8 ps           28.8 ps, 7.3 ps
clock slew at TT                    41.6 ps                   45.8 ps
slew and capacitance at SS          249.9 ps, 17.4 fF         252.9 ps, 17.5 fF
static IR drop, VDD and VSS         1.75%, 1.64%              1.75%, 1.65%
power on the workload, TT           110.75 mW                 110.88 mW (goal 111.4)
own power (less 72 mW for SRAMs)    38.75 mW                  38.88 mW
clock, sequential, combinational    6.15, 14.73, 9.31 mW      6.20, 14.79, 9.32 mW
core cycles per symbol              28,904                    28,904
logic cells (size check)            67,755                    67,919
SLVT share of instances             1.4%                      1.6%
scan flip-flops in 8 chains         12,635                    12,679
changes (sign-off's count)          n/a                       677 (0.76%, goal under 1%)
mutants, all and control            93.3%, 90%                93.3%, 90%
coverage, lines and branches        99.7%, 99.6%              99.7%, 99.6%
bench run time in Verilator         33.5 s                    37.7 s
=================================== ========================= =========================

The frozen block (signoff-23) read +35.7, +140.8 and +185.7 ps of setup
and +23.3, +11.7 and +4.5 ps of hold at SS, TT and FF, 110.38 mW, and its
bench ran in 33.4 s.

The port registers' figures are those of ``clk_core`` and then
``clk_fabric``. The own power is sign-off's ``power_mw`` less the 72.0 mW that the
locked limits add for the 24 SRAMs. The SLVT share is that of the
project's routed check. The worst hold of the threshold ECO, at every
corner, is the scan input of ``u_peak.ram_valid``
(``threshold_eco.rst``, section 5).

4. Changes of the threshold ECO
===============================

Sign-off's frozen check on the start's DEF counted the following, with
every frozen item unchanged but for the 132 exceptions of
``signoff/aoa_threshold_eco.except.toml``:

- 325 cells added: 192 copied gates, 44 scan flip-flops in the chains of
  their clocks, one clock leaf buffer for 19 of them, 71 cells of the
  repair on the placement and 17 of the three repair rounds;
- 46 removed, 265 resized, 41 moved (each a resized cell that the
  legalizer moved): 677 changes, 0.76% of the start's 89,564 instances,
  against the goal of under 1%;
- 1,423 nets rerouted, on M1 to M7; M8, M9 and the supply grid unchanged.

The block has no spare cells, so the base layers change.
