=====================================
Power Recovery of Release 1.1
=====================================

Release 1.1 lowers the block's own power on the workload at TT, sign-off's
``power_mw`` less the 72.0 mW that the locked limits add for the 24 SRAMs,
from 43.4 mW to 38.4 mW in the frozen block (-11.6%) and from 43.8 mW to
38.8 mW in the ECO (-11.6%) on the updated kit. The goal was 10% or more in
each configuration (at most 39.0 and 39.4 mW, ``power_mw`` at most 111.0
and 111.4), and both configurations carry it as a ``[[goal]]``. The
outline, pins, clock, function and throughput stay as released. Every power
figure rests on the typical-only SRAM views and is an estimate.

1. Changes
==========

Each change answers a cause that the power breakdown of release 1.0
ranks (``power_breakdown.rst``, section 7). The following table gives the
changes in the order they were made, with the run that measured each.

=== ===================================================== ======================== ============================== ==========================
#   Change                                                Cause (breakdown row)    Run                            Own power, frozen (mW)
=== ===================================================== ======================== ============================== ==========================
0   release 1.0                                                                    signoff-9                      43.40
1   delay bins in pairs, two accumulator banks a lane,    steering reads 6.93,     route-15, power-3              39.19
    stores read for the first bin only, odd results       tap accesses 3.26
    held and sent 40 cycles later, serial last pair;
    coefficient operands behind their own gate
2   first, last and bin marks through one shared delay    lane flip-flops' clock   route-16, power-4              38.73
    line in the coefficient path (148 flip-flops fewer)   pins 8.05
3   clock tree leaves aimed at 44 ps instead of 33 ps at  clock tree 5.87          clock-tree-1 and -2, route-17, 38.38
    SS (load ratio 0.8), fewer leaf buffers                                        signoff-12
=== ===================================================== ======================== ============================== ==========================

Change 1 halves the reads of the tap and steering SRAMs. Both bins of a
pair lie in one tap word and use one coefficient, so the sequencer enables
the tap and steering RAMs only for the first bin. The second bin takes its
tap sample from the word that the tap RAM still holds, and each lane keeps
its coefficient operand behind a clock gate that opens only for the first
bin. The SRAMs' own power fell from 13.49 to 8.53 mW, of which the
steering SRAMs from 7.96 to 4.54 mW and the tap SRAMs from 4.29 to
2.74 mW. Each store is now read in 14,400 of a symbol's 28,672 compute
cycles, where it was read in every one (the serial last pair of a pass
reads in every cycle, see below). The
lanes gained an odd accumulator bank and a hold register, 1,840 flip-flops
with their selects, and the clock network grew from 6.05 to 6.90 mW, with
963 tree buffers on ``clk_core`` against 544. Sequential and combinational
power stayed within 0.1 mW.

The last pair of each pass is taken serially, bin 62 over all antennas
and then bin 63, so that the pass ends with the batch of bin 63 seven
cycles after its last address, as before. With every pair held, the
symbol measured 28,928 cycles in the workload run, because each UE waits
for its last batch before its peak search; with the serial pair it is
28,904 again.

Change 2 takes the first, last and bin marks, which the accumulators
need, out of each lane's multiply stages. One delay line of 12 flip-flops
in the coefficient path brings them to edge 4, and the lanes register
them once. Clock power fell to 6.45 mW (582 tree buffers on ``clk_core``),
sequential to 14.57 mW.

Change 3 is a setting of the tree builder. Its leaves aimed at 33 ps of
slew at SS, so each drove about 15 registers, and the lanes' six small
gated groups each got several leaves. At a load ratio of 0.8 they aim at
44 ps. The clock tree stage's estimate of the clock network on the
change-2 netlist fell from 6.64 to 6.21 mW (clock-tree-2), with skew 27.2
ps against 26.5 ps and the largest clock-pin slew at TT 47.9 ps against
the 60 ps limit. The candidates tried on the change-1 netlist are listed
in section 3.

2. Before and after
===================

The following tables give the breakdown of release 1.0 (power-breakdown-1
and -2, on signoff-9 and signoff-10) and of release 1.1 (power-breakdown-3
and -4, on signoff-12 and signoff-13), each with the parasitics and
activity of its own sign-off run, in mW. Each reproduced its sign-off
total to 0.00%. Top-level repair and hold buffers are counted in the unit
whose pins they drive.

====================== ========== ========== ======== ========== ========== ========
Group                  Frozen 1.0 Frozen 1.1   Change    ECO 1.0    ECO 1.1   Change
====================== ========== ========== ======== ========== ========== ========
Clock network                6.05       6.02    -0.03       6.17       6.15    -0.02
Sequential                  14.84      14.67    -0.17      14.92      14.73    -0.19
Combinational                9.02       9.17    +0.15       9.16       9.31    +0.15
SRAMs                       13.49       8.52    -4.98      13.59       8.56    -5.03
Own power                   43.40      38.38    -5.02      43.84      38.76    -5.08
====================== ========== ========== ======== ========== ========== ========

====================== ========== ========== ======== ========== ========== ========
Unit                   Frozen 1.0 Frozen 1.1   Change    ECO 1.0    ECO 1.1   Change
====================== ========== ========== ======== ========== ========== ========
20 lanes                    21.42      21.24    -0.18      21.60      21.41    -0.19
Clock tree buffers           5.87       5.75    -0.12       5.99       5.87    -0.12
Steering store               8.12       4.65    -3.47       8.23       4.70    -3.52
Tap path                     4.47       2.94    -1.53       4.48       2.95    -1.53
Power unit                   2.03       2.07    +0.04       2.04       2.08    +0.04
Coefficient path             0.50       0.70    +0.20       0.51       0.71    +0.20
Sequencer                    0.26       0.30    +0.04       0.26       0.30    +0.04
Ingest                       0.26       0.27    +0.01       0.26       0.27    +0.01
Crossings                    0.24       0.24    +0.00       0.24       0.24    +0.01
AHB registers                0.16       0.15    -0.01       0.17       0.16    -0.01
Peak unit                    0.04       0.04    +0.00       0.04       0.04    +0.00
Record                       0.01       0.01    +0.00       0.01       0.01    +0.00
Reset synchronizers          0.01       0.01    +0.00       0.01       0.01    +0.00
====================== ========== ========== ======== ========== ========== ========

The SRAMs account for the whole gain, 4.98 mW in the frozen block: the
steering store 3.47 mW and the tap path 1.53 mW. The lanes' added
registers and selects cost less than the shared marks and the lower clock
pin rate of the coefficient operands saved, so the lanes came out 0.18 mW
lower. The clock network is back at release 1.0's figure with 12,641
flip-flops and 171 clock gates against 10,770 and 111. The coefficient
path gained 0.20 mW from its delay line and its bin and emit marks.
Combinational power rose by 0.15 mW, mostly in the lanes' selects.

3. Clock tree settings
======================

Clock-tree-1 tried the tree builder's settings at the clock tree stage of
the change-1 netlist (29370d1b), one stage run each, and judged them by
the stage's placement estimate of the clock network and sequential power
with the workload's activity, with the tree's own buffers given the rate
of the gate above them. The following table gives the candidates.

==================================== ============= ========== ========== =================== ========== ===============
Candidate                            Tree buffers  Clock mW   Skew (ps)  Clock-pin slew TT   SS setup   Port window
                                                                                              (ps)       SS / FF (ps)
==================================== ============= ========== ========== =================== ========== ===============
as release 1.0's settings            1,006         7.12       29.0       30.0                +5.9       17.8 / 15.4
load ratio 0.8                       641           5.95       27.3       34.2                +13.4      12.1 / 8.7
load ratio 0.85                      627           5.99       40.7       57.0                +10.7      17.0 / 25.6
load ratio 0.9                       630           6.00       26.9       47.6                +6.5       20.7 / 20.5
load ratio 1.0                       584           5.70       35.9       57.0                +33.1      22.7 / 16.8
no BUFx16f in the tree               750           6.36       36.9       25.3                +5.4       22.5 / 27.1
load ratio 0.8, root BUFx12          767           6.03       32.9       34.1                +12.8      28.6 / 25.1
load ratio 0.8, sink cells BUFx12    635           6.82       30.4       46.5                +21.0      20.2 / 22.1
==================================== ============= ========== ========== =================== ========== ===============

The load ratio of 1.0 and a root of BUFx12 without BUFx16f draw less, but
their skew rose to 35.9 and 47.1 ps and the first's clock-pin slew at TT
to 57 ps, close to the limit. A load ratio of 0.8 keeps the skew and gives
the lowest power of the rest. The placement estimate read the baseline
0.22 mW above sign-off's routed figure. On the change-2 netlist the tree
had already shrunk to 626 cells, and the same setting took another 0.43 mW
(clock-tree-2).

4. Tried and not kept
=====================

- A clock gate for the lanes' coefficient selects in the coefficient
  path, which change only with the group (about 0.15 mW). The bench's
  gate run requires every gate of the coefficient path to pulse in every
  group's window, and this one pulses only at the group's first cycle, so
  the run failed and the gate was taken out.
- Merging the partial product and product stages, which would remove 104
  flip-flops a lane. At SS the compressor stage takes about 612 ps and the
  product adder about 540 ps of the 741 ps period, so the merged stage
  cannot meet timing.
- The partial carry bits 5 and 15 never toggled in the workload, but an
  exhaustive run of the product function over all 65,536 operand pairs
  shows that both can be 1, so they stay.

5. Layout
=========

The lanes' cells grew 19% (5,138 to 6,142 um2 after scan insertion), and
the release 1.0 floorplan left the MAC array 3.6 um too narrow. The MAC
array's zone is now sized at 0.80 density, and the power and peak units'
zone at 0.60 instead of the pin strip density of 50%, which gives the
array 2.2 um more. With the array at 0.80 alone, global route ended with
one gcell one track over in the array under the M7 keep-out after three
full reroutes (route-14). With the map zone at 0.60 it ended at zero.

The kit ECO's repair shoved two unchanged neighbours aside by one and two
sites on the change-1 layout, which the frozen table's placement rule
fails. The ECO now puts such a cell back and lets the legalizer move the
wider cell instead (kit-eco-4: 2,802 barred cells replaced, 88 other
changes, 0.10%).

6. Not checked
==============

- The SRAMs' power and leakage, and so every own-power figure, rest on
  the typical-only SRAM views.
- Glitch power is left out, as in sign-off, because the activity comes
  from a run without cell delays.
- The clock tree candidates were judged on placement parasitics with the
  tree's buffers given their gate's rate. Only the chosen setting was
  routed and signed off.
