=====================================
Release 1.0
=====================================

Release 1.0 is the design and flow of commit eef998e. ``make signoff`` on
a clean clone of that commit, with an empty build folder and an empty
HOME, rebuilt the frozen block from its RTL to GDS, ran its whole
sign-off, took the kit update ECO to its GDS and hand-off views, and ran
the ECO's whole sign-off, with the project's own checks of both. Both
sign-offs ran with ``--release`` and nothing is listed as pending. The run
took 1 hour 49 minutes, with four threads a session and at most 12.5 GB
resident. Timing, power and IR drop rest on the SRAMs' typical-only views
and are estimates. Later commits change documents and records only.

1. Verdicts
===========

The release's sign-off runs are signoff-9 (``signoff/aoa.toml``, the
frozen block) and signoff-10 (``signoff/aoa_eco.toml``, the ECO on the
updated kit). They ended with the following lines::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       10 of 10 items passed, 542 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aoa_eco: 31 passed; not applicable: antenna, levels, faults

Frozen has nothing to judge for the frozen block, and neither
configuration has an antenna rule, a hardened sub-block or a planted fault
of its own. The frozen table of the ECO excepts the 26 cells that repair
resized and the legalizer moved (``kit_eco.rst``, section 8).

2. Steps
========

``scripts/ci.sh signoff`` ran the steps of the following table and printed
``15 passed, 0 failed``.

=============== ============================================================
Step            Command
=============== ============================================================
layout          ``make route gds``
signoff         ``signoff run signoff/aoa.toml --release``
route           ``make check_route``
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

The kit ECO replaced 2,361 barred instances, left none, and changed 105
others (0.13%), and its list of moved cells equalled the committed one.
The hand-off check passed 9 of 9 checks, its 7 planted faults and the
ECO's 3 were caught, and the rebuilt views equalled the committed ones.

3. Figures
==========

The following table gives the main figures of the two runs. Every figure
equals that of the run recorded in ``signoff.csv`` for the same
configuration (signoff-6 and signoff-8), except the mutant scores and the
bench's run time.

=================================== ======================== ========================
Figure                              Frozen block, signoff-9  ECO, signoff-10
=================================== ======================== ========================
setup at SS, TT, FF                 +34.5, +140.9, +187.7 ps +19.9, +141.3, +194.6 ps
hold at SS, TT, FF                  +24.1, +13.2, +3.9 ps    +22.8, +13.6, +8.2 ps
shift mode setup at SS              +0.63 ns                 +0.53 ns
port registers from the mean        27.8 ps                  29.8 ps
clock slew at TT                    32.6 ps                  33.8 ps
static IR drop, VDD and VSS         2.29%, 2.22%             2.31%, 2.25%
power on the workload, TT           115.4 mW                 115.8 mW
core cycles per symbol              28,904                   28,904
mutants, all and control            93.3%, 80%               93.3%, 80%
bench run time in Verilator         40.1 s                   45.1 s
cells resized, added, moved         n/a                      2,453, 13, 26
=================================== ======================== ========================

The mutant scores come from the command's own draw of mutants, which
differs between runs (96.7% and 85% in signoff-6 and signoff-7); both lie
above the bars of 85% and 70%.
