=====================================
First Whole Sign-off
=====================================

The first routed build (run route-1) was taken through the whole sign-off
(run signoff-1) in both modes at SS, TT and FF, with extracted parasitics.
It ran for 73 minutes. Twenty-five checks passed and three failed:
structure, crossings and electrical. Timing rests on the derated typical
SRAM views, and power and IR drop on the Liberty and stated SRAM power, so
those figures are estimates.

1. Results
==========

The following table gives the main figures of run signoff-1.

============================ ============ ==================================
Figure                       Value        Check
============================ ============ ==================================
setup slack, worst           +22.2 ps     slack, PASS (45 items)
hold slack, worst            +4.2 ps      slack, PASS
port registers, clocks       within limit clocks, PASS (16 items)
power, workload at 741 ps    109.7 mW     power, PASS (estimate)
IR drop                      within 3%    ir, PASS (estimate)
DRC                          clean        drc, PASS (129 of 644 windows)
bench_symbol_cycles          33,003       goals, PASS (at most 34,000)
mutants caught               bars met     mutants, PASS (6 survivors)
============================ ============ ==================================

2. Structure
============

The report named one unread input.

::

    fail unread_input: 1 unread inputs not listed under [[allow]]
    what = "unread_input": ahb_htrans[0]

The subordinate has no burst behaviour, so SEQ acts as NONSEQ and BUSY as
IDLE and only ``htrans[1]`` is read. The input is listed under ``[[allow]]``
with that reason. The check passed on run route-2.

3. Crossings
============

No crossing was listed yet, and beside the expected handshakes, held words
and resets the report found ``rst_core_n`` reaching 1,656 core registers
with ``scan_mode`` held low.

::

    fail unlisted/func: 4032 crossings with no [[crossing]] entry:
    rst_core_n (asynchronous) to u_tap_path.u_tap_ram[7].u_tap_ram.u_ram.we_in (clk_core), ...

Synthesis had built the reset synchronizer's scan bypass,
``scan_mode ? !rst_in_n : !settle2``, as one AO222 cell whose third term,
``!rst_in_n & !settle2``, is the redundant consensus of the other two. Case
analysis on ``scan_mode`` cuts the first term but not that one, so the raw
reset kept a timing arc to every register. The synchronizer now ORs the
port reset, gated by ``scan_mode``, into its synchronized output
(``!settle2 | (scan_mode & !rst_in_n)``), a unate form with no such term.
With ``scan_mode`` low the function is unchanged. Every crossing is now
listed by scheme. ``rst_fabric_n`` is synchronous to ``clk_fabric``, which
it resets directly, so its reset entry names only the core's capture
flip-flops. On run route-2 the crossing and structure checks passed
(10 of 10 and 7 of 7 items).

4. Electrical
=============

Thirty-three pins at SS, eight at TT and one at FF were over the 320 ps
slew limit, in both modes.

::

    fail slew/func/SS: 33 pins over; worst rebuffer15152/A 0.6319 ns (at most 0.32)

All lie on the scan enable tree, driven by HB1xp67 delay cells that
repair had used as buffers (``rebuffer6030`` drives eight inputs with
634 ps and 33.4 fF against 23.0 fF). The flow holds ``scan_en`` constant
from the clock tree on, and the timer checks no slew on a constant net, so
neither repair nor the flow's own report saw them. The flow now frees
``scan_en`` while it repairs and reports design rules, and bars the delay
cells from every repair but hold.

5. Not judged
=============

The DRC deck ran on 129 of the die's 644 windows, and 79,163 markers in 15
rules that stock blocks also break were not judged. The RTL comparison left
63 of 32,290 compare points of the power unit's squares to 20,000 random
cycles. LVS traced metal and vias to the cells' pins, because the kit has
no LVS deck, and the SRAMs are black boxes with their LEF pins.
