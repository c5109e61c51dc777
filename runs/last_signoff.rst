=====================================
Last Whole Sign-off
=====================================

Run signoff-6 judged run route-12 (commit ed29e36, netlist fca14477), the
20-lane layout after the hold ECO, in both modes at SS, TT and FF with
extracted parasitics, and recorded its figures in ``signoff.csv``. It took
36 minutes and ended SIGNOFF PASS. The timing, power and IR figures rest
on the SRAMs' typical-only views and stated power, and are estimates.

Run signoff-5, the whole sign-off inside ``make signoff`` on the same
build, had passed the same 28 checks with the same figures and failed
only ``record``, which compared them with the figures recorded at 16
lanes::

    FAIL  record       7 of 16 items passed, 0 s
            fail bench_symbol_cycles: 28904, recorded as 33003 (within 660)
            fail die_area_um2: 63204, recorded as 61432 (within 1.23e+03)
            fail synth_cells: 63396, recorded as 53025 (within 1.06e+03)

``make signoff`` from a clean clone of commit 8488f88 (signoff-7) then
rebuilt the same layout, whose figures equalled signoff-6's, and ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aoa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Summary
==========

The command printed the following verdict lines.

::

    signoff 1.6d: aoa (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 78 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 93 s
    PASS  bench        16 of 16 items passed, 170 s
    PASS  placement    4 of 4 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  crossings    10 of 10 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  electrical   13 of 13 items passed, 617 s
    PASS  parasitics   3 of 3 items passed, 621 s
    PASS  slack        45 of 45 items passed, 636 s
    PASS  corners      11 of 11 items passed, 644 s
    PASS  grid         7 of 7 items passed, 767 s
    PASS  lvs          7 of 7 items passed, 821 s
    PASS  rtl          7 of 7 items passed, 1000 s
    PASS  exceptions   3 of 3 items passed, 1313 s
    PASS  clocks       16 of 16 items passed, 1315 s
    PASS  constrained  19 of 19 items passed, 1315 s
    PASS  sdc          21 of 21 items passed, 1316 s
    PASS  power        4 of 4 items passed, 1442 s
    PASS  macros       11 of 11 items passed, 1553 s
    PASS  gatesim      24 of 24 items passed, 1728 s
    PASS  routing      6 of 6 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 2130 s
    PASS  mutants      2 of 2 items passed, 2161 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=28904 synth_cells=63396 die_area_um2=63204 core_area_um2=61042 cell_area_um2=9153.8 wire_length_um=8.9393e+05 power_mw=115.4 period_ns=0.741 setup_slack_ns=0.034463 hold_slack_ns=0.003921 timed_endpoints=53254 exceptions=14 excepted_endpoints=9746 max_delays_ns=12.482
    SIGNOFF PASS aoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Main figures
===============

The following table gives the figures that the project tracks, with the
16-lane sign-off (signoff-3) beside them.

========================================= ========================== ==========================
Figure                                    signoff-6, 20 lanes        signoff-3, 16 lanes
========================================= ========================== ==========================
setup slack, func, SS / TT / FF           +34.5 / +152.4 / +201.6 ps +64.4 / +174.7 / +207.4 ps
hold slack, func, SS / TT / FF            +24.1 / +13.2 / +3.9 ps    +21.5 / +15.5 / +10.7 ps
port registers, ``clk_core``, SS          27.7 ps (37 ps)            32.5 ps
clock-pin slew, TT                        32.6 ps (60 ps)            26.2 ps
worst slew, SS                            254.4 ps (320 ps)          300.5 ps
static IR drop, VDD / VSS                 2.29% / 2.22% (3%)         2.49% / 2.01%
power, workload at TT                     115.4 mW                   108.9 mW
mutants caught, all / control             96.7% / 85%                93.3% / 85%
coverage, lines / branches                99.7% / 99.6%              99.7% / 99.6%
bench_symbol_cycles                       28,904 (34,000)            33,003
synthesized cells                         63,396                     53,025
die area                                  63,204.3 um2               61,432.3 um2
========================================= ========================== ==========================

3. Notes of the run
===================

- The worst setup path runs inside the power unit's squarer
  (``square_high_low`` to ``power_value``); the worst hold end is the
  tap input ``tap_data[20]`` at FF, 4 ps under the flow's own figure
  (``hold_by_corner.rst``).
- The DRC deck ran on 129 of the die's 644 windows; 88,601 markers lie in
  15 rules that stock blocks also break and were not judged.
- The kit has no LVS deck: metal and vias were traced to the cells' pins,
  and the SRAMs were taken as their LEF pins.
- The RTL match rests on random cycles for 51 of 37,339 compare points
  (bits of ``u_power.power_value``); equivalence with the synthesized
  netlist is proved in full.
- The bench's runs took 59 s in all on the loaded machine, against 40 s.
- Mutant survivors 8, 93, 94 and 108 are traced in ``mutants.rst``. The
  own bench alone catches 90% and 80%; the probe bench, an extra bench,
  adds the rest.
