=====================================
First Placement at Full Size
=====================================

The layout flow ran from the floorplan through detailed placement on the
synthesized netlist 46260b65 (43,453 cells, 9,479 registers, 24 SRAMs),
with four threads::

    make place check_floorplan picture NETLIST=<netlist> BUILD=<scratch folder>

Figures below are from run place-3 unless a run is named. Slacks rest on the
derated typical SRAM views and are estimates.

1. Results
==========

The following table gives the main figures of place-3.

================================ ===============================================
Figure                           Value
================================ ===============================================
Die                              269.892 x 224.910 um (1.200 to 1), 60,701 um2
Core                             265.572 x 220.590 um
Utilization, floorplan           62.07% (cells 5,847 um2, macros 30,516 um2)
Utilization, detailed placement  64.94% (cells 7,297 um2, taps 232 um2)
MAC array between steering RAMs  25.82 um wide
IR estimate, VDD                 17.8 mV, 2.54% of 0.70 V, under the keep-out
IR estimate, VSS                 16.0 mV, 2.29% of 0.70 V, under the keep-out
Scan flops                       9,473 swapped, 6 capture flops left as they are
Scan chains                      7 of 1,252 or 1,253 on clk_core, 1 of 708 on clk_fabric
scan_en tree                     3,302 cells in 18 levels, largest fanout 41
WNS and TNS at SS                -65.1 ps and -204.2 ps
SLVT share                       19.6% of the standard cells
================================ ===============================================

The floorplan check passed on the placed DEF. The IR estimate takes a
throwaway legal placement at the power grid stage, 3 mW in each SRAM and
19.6 mW of cells from the typical Liberty at an input activity of 0.2
(91.6 mW in all), fed at the M9 pins every 10.8 um. It has no clock tree.

The following table gives the worst path of each group.

============================================ =========== ==============================================
Group                                        Slack (ps)  Worst endpoint
============================================ =========== ==============================================
Coefficient path, steering RAM to lane           +170.2  ``u_lane[13]`` operand_coef_im[7]
Tap broadcast, tap RAM to lane                    +50.6  ``u_lane[0]`` operand_tap_im[3]
Map read, map RAM to peak unit                   +218.2  ``u_peak`` word[141]
Map update, map RAM to power unit                 +70.4  ``u_power`` line[254]
Tap inputs                                       +134.3  ``u_ingest`` ready_q
Record outputs, from registers                    +34.9  ``rec_valid``
Record outputs, from ``rst_core_n``               -17.0  ``rec_valid`` (set_max_delay)
AHB outputs                                      +385.3  ``ahb_hrdata[31]``
Lane arithmetic (worst of all)                    -65.1  ``u_lane[7]`` partial_im_im[7]
============================================ =========== ==============================================

The worst lane paths are chains of FAx1 cells, each 30 to 190 ps, in the
partial-product and accumulator adders. With scan_en and scan_mode held
low, as sign-off holds them in functional mode, WNS and TNS stay at
-65.1 ps and -204.2 ps.

The following table gives run time and peak memory of each stage.

================= ========= ===========
Stage             Time (s)  Peak (MB)
================= ========= ===========
1 floorplan            1.3        215
2 power grid          14.7        440
3 taps                 0.8        217
4 scan swap            0.9        209
5 global place        26.1        684
6 detail place        18.7        599
================= ========= ===========

2. Cells between stacked RAMs
=============================

In place-2 one lane path missed by 174.5 ps. Its full adder stood 38 um
from its load, in a sliver of eight rows left between two steering RAMs of
one column. Rows were cut 2.16 um above and below each RAM, while the gap
between stacked RAMs grows to 6.48 um when their origins snap to the
2.16 um grid. Rows are now cut 3.24 um above and below, so no row is left
inside a column. The following table shows the effect.

========= ============================== ======== ========= ===========
Run       Rows above and below a RAM     WNS (ps) TNS (ps)  Area (um2)
========= ============================== ======== ========= ===========
place-2   cut at 2.16 um                   -174.5   -1771.9     37,849
place-3   cut at 3.24 um                    -65.1    -204.2     38,045
========= ============================== ======== ========= ===========

3. Floorplan check on faulty layouts
====================================

The check was run on copies of the place-3 DEF with one fault each, made by
sed. Each run ended with exit code 1, and a missing DEF also fails.

============================================== ==========================================================
Fault                                          Check output
============================================== ==========================================================
``tap_valid`` moved to x 269.850 um            FAIL pins: tap_valid lies on east, not west
M7 blockage line deleted                       FAIL keep-out: no M7 blockage covers x 89.964 to 179.928 um
``u_map_ram[2]`` in FS instead of FN           FAIL macros: ... is in MX, its column faces with MY
SI of the first flop of chain 3 removed        FAIL scan: chain 3 forks or breaks after 0 flops
``tap_valid`` pin on M8                        FAIL layers: tap_valid is on M8, outside M1 to M7
============================================== ==========================================================

4. Not checked
==============

Hold, routing, congestion and DRC are not judged before the clock tree and
routing stages. The tap distance rule and the early sign-off run were not
run on these layouts. Run times vary by up to a factor of two with the load
of the machine. WNS was -30.8 ps in place-1, on an earlier netlist of the
same size, and -65.1 ps in place-3, so a single placement says little about
the last tens of picoseconds.
