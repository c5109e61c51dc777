=====================================
Release 1.1
=====================================

Release 1.1 is the design and flow of commit e4e310d. ``make signoff`` on
a clean clone of that commit, with an empty build folder and an empty
HOME, rebuilt the frozen block from its RTL to GDS, ran its whole
sign-off, took the kit update ECO to its GDS and hand-off views, and ran
the ECO's whole sign-off, with the project's own checks of both. Both
sign-offs ran with ``--release`` and nothing is listed as pending. The run
took 150 minutes, with four threads a session, and a run of ``.ci/run``
on the same commit shared the machine through its first 47 minutes. Timing, power and IR drop rest on
the SRAMs' typical-only views and are estimates. Later commits change
documents and records only.

Release 1.1 differs from release 1.0 (commit eef998e) in its RTL, which
takes the delay bins in pairs, in two layout settings (the MAC array's
and the map units' densities) and the clock tree's load ratio
(``power_recovery.rst``), in its hand-off views, which gain an early model
of each corner (``handoff.rst``, section 8), and in the route check,
which now judges the routed slack after the hold ECO at every corner.

1. Verdicts
===========

The release's sign-off runs are signoff-14 (``signoff/aoa.toml``, the
frozen block) and signoff-15 (``signoff/aoa_eco.toml``, the ECO on the
updated kit). They ended with the following lines::

    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aoa_eco: 31 passed; not applicable: antenna, levels, faults

Frozen has nothing to judge for the frozen block, and neither
configuration has an antenna rule, a hardened sub-block or a planted fault
of its own. The frozen table of the ECO excepts the one cell that repair
resized and the legalizer moved (``signoff/aoa_eco.except.toml``).

2. Steps
========

``scripts/ci.sh signoff`` ran the steps of the following table and printed
``15 passed, 0 failed``.

=============== ============================================================
Step            Command
=============== ============================================================
layout          ``make route gds``
signoff         ``signoff run signoff/aoa.toml --release``
route           ``make check_route check_route_faults``
floorplan       ``make check_routed``
routed          ``make equiv_routed``
scan            ``make scan_check``
xcheck          ``make xcheck``
clocks          ``make clock_report``
kit             ``make kit kit_eco check_eco check_eco_faults kit_eco_gds``
handoff         ``make -j2 handoff check_handoff``
handoff_faults  ``make check_handoff_faults``
signoff_eco     ``signoff run signoff/aoa_eco.toml --release``
floorplan_eco   ``make check_routed_eco``
scan_eco        ``make scan_check_eco``
clocks_eco      ``make clock_report_eco``
=============== ============================================================

The project's own checks of the run printed, among their lines:

- ``route``: router violations 0, and after the hold ECO no setup or hold
  miss at SS, TT or FF in either mode; the four faulted reports (hold,
  setup, router, a missing corner) were each caught.
- ``floorplan`` and ``floorplan_eco``: utilization 67.12% of the core, no
  wire in the M7 keep-out, 8 chains of 12,635 flops, SLVT 3.7% (3,058 of
  81,860) and 1.4% (1,186 of 81,870). The ``ir`` lines give 2.13% and
  2.29%, the flow's estimate at the floorplan and not the signed-off drop.
- ``routed``: the routed netlist proved equivalent to the synthesized one.
- ``scan`` and ``scan_eco``: every bit of the 8 chains shifted through.
- ``kit``: 1,883 barred cells replaced and 0 left, 10 cells added and 27
  resized, 37 other changes (0.04% of 89,554 frozen instances, limit
  5%); the three faulted ECOs were each caught.
- ``handoff``: ``check_handoff: all 10 checks passed``, with the late arcs
  within 2.21 ps and the early arcs within 1.29 ps of the flat block
  (``handoff.rst``, section 9); ``handoff_faults`` caught all nine faults.

3. Figures
==========

The following table gives the main figures of the two runs beside those
of release 1.0 (signoff-9 and signoff-10). Every figure of release 1.1
equals that of the run recorded in ``signoff.csv`` for the same
configuration (signoff-12 and signoff-13), except the mutant scores and
the bench's run time.

=================================== ========================= ========================= ========================= =========================
Figure                              Frozen 1.0, signoff-9     Frozen 1.1, signoff-14    ECO 1.0, signoff-10       ECO 1.1, signoff-15
=================================== ========================= ========================= ========================= =========================
setup at SS, TT, FF                 +34.5, +140.9, +187.7 ps  +35.7, +140.8, +185.7 ps  +19.9, +141.3, +194.6 ps  +16.0, +121.6, +170.0 ps
hold at SS, TT, FF                  +24.1, +13.2, +3.9 ps     +23.3, +11.7, +4.5 ps     +22.8, +13.6, +8.2 ps     +24.2, +12.3, +4.8 ps
shift mode setup at SS              +0.63 ns                  +0.79 ns                  +0.53 ns                  +0.72 ns
port registers from the mean        27.8 ps                   29.5 ps                   29.8 ps                   31.1 ps
clock slew at TT                    32.6 ps                   39.8 ps                   33.8 ps                   41.6 ps
slew and capacitance at SS          254.4 ps, 13.4 fF         286.5 ps, 16.2 fF         249.7 ps, 13.1 fF         249.9 ps, 17.4 fF
static IR drop, VDD and VSS         2.29%, 2.22%              1.73%, 1.62%              2.31%, 2.25%              1.75%, 1.64%
power on the workload, TT           115.4 mW                  110.4 mW                  115.8 mW                  110.8 mW
own power (less 72 mW for SRAMs)    43.4 mW                   38.4 mW                   43.8 mW                   38.8 mW
clock, sequential, combinational    6.05, 14.84, 9.02 mW      6.02, 14.67, 9.17 mW      6.17, 14.92, 9.16 mW      6.15, 14.73, 9.31 mW
SRAMs' own views                    13.49 mW                  8.52 mW                   13.59 mW                  8.56 mW
core cycles per symbol              28,904                    28,904                    28,904                    28,904
SLVT share of instances             5.2%                      3.7%                      2.1%                      1.4%
scan flip-flops in 8 chains         10,764                    12,635                    10,764                    12,635
mutants, all and control            93.3%, 80%                93.3%, 90%                93.3%, 80%                93.3%, 90%
bench run time in Verilator         40.1 s                    79 s                      45.1 s                    74 s
barred cells replaced, left         n/a                       n/a                       2,361, 0                  1,883, 0
other instances changed             n/a                       n/a                       105 (0.13%)               37 (0.04%)
=================================== ========================= ========================= ========================= =========================

The own power is sign-off's ``power_mw`` less the 72.0 mW that the
locked limits add for the 24 SRAMs; its groups come from sign-off's
figures for release 1.1 and from the power breakdown for release 1.0
(``power_breakdown.rst``). The mutant scores come from the command's own
draw of mutants over each release's RTL; both lie above the bars of 85%
and 70%, and the survivors are traced in ``mutants.rst``, section 5.
