=====================================
Last Whole Sign-off
=====================================

Run signoff-3 judged run route-5 (commit 67c843d, netlist b39f6cfa), the
layout after the hold ECO, in both modes at SS, TT and FF with extracted
parasitics. It took 45 minutes with ten cores and ended SIGNOFF PASS. The
timing, power and IR figures rest on the SRAMs' typical-only views and
stated power, and are estimates.

1. Summary
==========

The command printed the following verdict lines.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 66 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    7 of 7 items passed, 92 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 172 s
    PASS  placement    4 of 4 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  crossings    10 of 10 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  parasitics   3 of 3 items passed, 679 s
    PASS  electrical   13 of 13 items passed, 679 s
    PASS  slack        45 of 45 items passed, 690 s
    PASS  grid         7 of 7 items passed, 695 s
    PASS  corners      11 of 11 items passed, 698 s
    PASS  lvs          7 of 7 items passed, 751 s
    PASS  macros       11 of 11 items passed, 894 s
    PASS  rtl          7 of 7 items passed, 916 s
    PASS  exceptions   3 of 3 items passed, 1532 s
    PASS  constrained  19 of 19 items passed, 1532 s
    PASS  clocks       16 of 16 items passed, 1533 s
    PASS  sdc          21 of 21 items passed, 1533 s
    PASS  power        4 of 4 items passed, 1840 s
    PASS  routing      6 of 6 items passed, 2157 s
    PASS  gatesim      20 of 20 items passed, 2220 s
    PASS  ir           2 of 2 items passed, 2331 s
    PASS  drc          3 of 3 items passed, 2583 s
    PASS  mutants      2 of 2 items passed, 2679 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=33003 synth_cells=53025 die_area_um2=61432 core_area_um2=59301 cell_area_um2=7664 wire_length_um=7.5435e+05 power_mw=108.87 period_ns=0.741 setup_slack_ns=0.064391 hold_slack_ns=0.010664 timed_endpoints=46498 exceptions=14 excepted_endpoints=9746 max_delays_ns=12.482
    SIGNOFF PASS aoa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Main figures
===============

The following table gives the figures that the project tracks.

========================================= ===============================
Figure                                    Value
========================================= ===============================
setup slack, func, SS / TT / FF           +64.4 / +174.7 / +207.4 ps
hold slack, func, SS / TT / FF            +21.5 / +15.5 / +10.7 ps
port registers, ``clk_core``, SS          32.5 ps from the mean (37 ps)
clock-pin slew, TT                        26.2 ps (60 ps)
worst slew, SS                            300.5 ps (320 ps)
static IR drop, VDD / VSS                 2.49% / 2.01% (3%)
power, workload at TT                     108.9 mW (82.3 mW in SRAMs)
mutants caught, all / control             93.3% / 85%
coverage, lines / branches                99.7% / 99.6%
bench_symbol_cycles                       33,003 (34,000)
========================================= ===============================

3. Notes of the run
===================

- The DRC deck ran on 129 of the die's 644 windows; 84,261 markers lie in
  15 rules that stock blocks also break and were not judged.
- The kit has no LVS deck: metal and vias were traced to the cells' pins,
  and the SRAMs were taken as their LEF pins.
- The RTL match rests on random cycles for 55 of 9,111 registers' next
  states; equivalence with the synthesized netlist is proved in full.
- The bench's runs took 46 s in all on the loaded machine.
- The record check wrote its figures to ``runs/signoff.csv`` and compared
  nothing, since no earlier record existed.
