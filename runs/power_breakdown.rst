=====================================
Power Breakdown of Release 1.0
=====================================

Release 1.0 draws 115.4 mW on the workload at TT in the frozen block
(signoff-9) and 115.8 mW in the ECO (signoff-10). Of each figure, 72.0 mW
is the 3 mW that the locked limits set for each of the 24 SRAMs for the IR
analysis, so the block's own power is 43.4 mW and 43.8 mW. This record
breaks that power down by group, unit, clock gate and SRAM, as a base for
RTL changes. Run power-breakdown-1 is the frozen block and
power-breakdown-2 the ECO. Every SRAM figure rests on the typical-only
SRAM views and is an estimate.

1. Method
=========

``make power_breakdown`` runs ``scripts/power_breakdown.tcl`` in a timing
session of four threads on a routed DEF, with the TT Liberty, the TT SPEF
and the workload activity of the sign-off run of the same layout.
``make power_breakdown_eco`` runs it on the ECO's DEF with the updated
kit's Liberty (``build/kit``), as ``signoff/aoa_eco.toml`` names it. The
following table gives the inputs of each run.

==================== ======================================== ========================================
Input                power-breakdown-1                        power-breakdown-2
==================== ======================================== ========================================
DEF                  ``build/aoa/final/aoa_top.def``          ``build/aoa_eco/final/aoa_top.def``
Liberty              installed platform, LVT and SLVT, TT     ``build/kit``, LVT and SLVT, TT
SRAM views           sign-off's power copies (signoff-9)      sign-off's power copies (signoff-10)
SPEF and activity    signoff-9, TT                            signoff-10, TT
Reference table      signoff-9's instance power               signoff-10's instance power
==================== ======================================== ========================================

The activity file gives a toggle rate per second and a static
probability for each pin of the netlist. The script reads those lines
only and sets each on its pin with ``set_power_activity``, as sign-off does
on the same pins. Only the driving cell and the output loads of the
functional constraints are applied, not their clocks. With the clocks, the
timer gave 12,246 pins of the clock network the clock's own rate in place
of the workload's. The SRAM views are sign-off's power copies, whose read
data arc is combinational. With the kit's clocked arc, 11,264 pins lacked
the workload's activity, and those listed were all loads of read data.

The script fails when a single signal pin lacks the workload's activity,
and compares its total with sign-off's instance table (at most 1%). Both
runs matched it to 0.00%::

    PASS  annotation: 276819 of 276819 pins carry the workload activity (276956 activity lines applied)
    PASS  reference: 43.399 mW against 43.399 mW in the reference table, +0.00 % (at most 1 %)

    PASS  annotation: 276845 of 276845 pins carry the workload activity (276982 activity lines applied)
    PASS  reference: 43.836 mW against 43.836 mW in the reference table, +0.00 % (at most 1 %)

The clock network is the set of cells that drive a clock net of the DEF
(614 clock tree buffers and 111 clock gates), as sign-off groups it. A
cell is put in a unit by its name. The top-level cells outside the clock
tree (5,633 repair buffers, 7,049 hold buffers and 743 port buffers, slew
buffers and remapped gates in the frozen block) are put in the unit whose
pins they drive, followed through other top-level buffers. Each session
takes about 3 minutes and 2.1 GB. ``make power_breakdown_faults`` writes
two faulty copies of the activity file with
``tests/cases/bad_activity.py``, and the script failed on both::

    caught  garbled: FAIL  activity: 277128 pin lines read, 1 set lines not understood in build/power/faults/garbled.tcl
    caught  dropped: FAIL  annotation: 276616 of 276819 pins carry the workload activity, 203 do not

2. Power by group
=================

The following table gives the power of each group in mW. Macro is the
SRAMs' own power from their views (estimates), without the 3 mW of the
limits.

================ ========= ========= ========= ========= ========= ========= ========= =========
Group            Frozen                                  ECO
---------------- --------------------------------------- ---------------------------------------
\                Internal  Switching Leakage   Total     Internal  Switching Leakage   Total
================ ========= ========= ========= ========= ========= ========= ========= =========
Clock network       2.392     3.651     0.003     6.046     2.394     3.771     0.003     6.169
Sequential         12.874     1.932     0.035    14.841    12.884     1.998     0.035    14.917
Combinational       3.100     5.865     0.056     9.020     3.082     6.028     0.048     9.158
Macro               9.182     1.217     3.094    13.492     9.182     1.317     3.094    13.592
All                27.548    12.664     3.187    43.399    27.543    13.114     3.179    43.836
================ ========= ========= ========= ========= ========= ========= ========= =========

In the ECO, switching power rises by 0.45 mW with the updated kit's
higher wire capacitance (``kit_eco.rst``, section 1). Internal power is
unchanged, and leakage falls by 8 uW with the SLVT cells that took LVT
twins. Leakage is almost all SRAM: 24 macros at 0.129 mW each give
3.094 mW of the 3.187 mW.

3. Power by unit
================

The following table gives each unit's power in mW, with the repair and
hold buffers that drive its pins.

======================= ========= ========= ==============================================
Unit                    Frozen    ECO       Note
======================= ========= ========= ==============================================
20 MAC lanes            21.417    21.601    0.950 to 1.287 mW a lane (ECO 0.957 to 1.300)
Steering store           8.124     8.226    SRAMs 7.956 (ECO 8.052), estimates
Clock tree buffers       5.871     5.993    614 buffers and their clock nets
Tap path                 4.472     4.479    SRAMs 4.291 (ECO 4.294), estimates
Power unit               2.033     2.037    map SRAMs 1.246, estimates
Coefficient path         0.497     0.508
Ingest                   0.262     0.264
Sequencer                0.261     0.261
Crossings (``u_cdc``)    0.237     0.236
AHB registers            0.163     0.168
Peak unit                0.043     0.042
Record                   0.009     0.009
Reset synchronizers      0.008     0.008    ``u_core_reset``
Port buffers             0.004     0.004    top-level cells that drive only ports
All                     43.399    43.836
======================= ========= ========= ==============================================

The lanes' own cells take 19.226 mW in the frozen block (clock gates
0.132, flip-flops 13.183, logic 5.911) and 0.876 to 1.083 mW a lane. The
other 2.191 mW are top-level cells on lane pins, most of them repair
buffers. Lanes 0 to 7 draw more than lanes 8 to 19, which are gated off in
group 6. In all units together the repair buffers take 2.102 mW and the
hold buffers 0.366 mW.

4. Clock network
================

The following table gives the power of the clock network and of the
registers' clock pins in mW.

=========================================== ========= ========= =============================================
Part                                        Frozen    ECO       Basis
=========================================== ========= ========= =============================================
Clock tree buffers, internal                   2.288     2.289  251 BUFx16f, 167 BUFx12, 120 BUFx4, 76 BUFx8
Clock nets, switching                          3.580     3.700  the buffers' output nets, clock pins included
Clock gates (111 ICG cells)                    0.175     0.176  internal 0.105, gated clock nets 0.070
Flip-flop clock pins, internal                 9.577     9.589  estimate from the quiet flip-flops
All                                           15.620    15.754  36% of the block's own power
=========================================== ========= ========= =============================================

The clock-pin power of a flip-flop is taken from the flip-flops whose D,
SI, SE and Q never toggle over the workload, whose internal power is all
clock. The median of each cell's cost per clock toggle is applied to
every flip-flop of that cell at its own clock pin's toggle rate, which
counts its gate's duty. An SDFHx1 (LVT) then costs 1.70 uW at 1.35 GHz,
from 955 quiet flip-flops that all hold D at 0, Q at 0 and SI at 1. The
Liberty's clock-pin tables for that state give 1.25 to 1.29 fJ a clock
cycle at 20 to 40 ps of slew (the rise and fall entries of the VDD and VSS
groups added), which is 1.69 to 1.74 uW at 1.35 GHz, so the two agree.
The 8 flip-flops (9 in the ECO) of cells with no quiet flip-flop are left
out.

The lanes' flip-flops account for 8.05 mW of the clock-pin power: 6.60 mW
in the 4,940 pipeline registers, 1.23 mW in the 920 accumulator registers
and 0.22 mW in the 940 shift registers. Their other 5.13 mW is the power
of their data.

5. Clock gates and idle phases
==============================

A gate's duty is its gated clock's toggle rate over its clock's rate, both
from the activity. The workload runs 6 symbols in 201,665 core cycles
(149.4 us), and the engine computes in 6 x 28,672 = 172,032 of them,
85.3%. The following table gives the duty of each group of gates in the
frozen block, whose activity gives the same duties as the ECO's, and the
phase in which the registers behind them are idle.

=============================================== ====== ================ ============================================
Gates                                           Flops  Duty             Idle
=============================================== ====== ================ ============================================
Coefficient path, tap path, sequencer pass      241    85.32%           between symbols
Lane accumulator and pipeline, lanes 0 to 7     2,344  85.32%           between symbols
Lane accumulator and pipeline, lanes 8 to 19    3,516  73.13%           between symbols and in group 6
Lane shift, lane 0 to lane 19                   940    25.72% to 2.30%  all but the cycles a batch's results pass
Power unit control, square, line                915    33.21%, 29.71%,  39 to 45 of the 64 cycles of every batch
                                                       25.72%
Steering SRAMs 1, 2, 3, 6, 7 and 0, 4, 5        0      24.40%, 12.22%   outside their one or two groups
Tap SRAMs, each                                 0      11.04%           7 cycles in 8 of the compute
Map SRAMs                                       0      0.48% to 0.89%   outside their line updates
Ingest write                                    75     3.06%            outside the tap stream
Peak unit (work, word, stage 3, stage 4)        897    0.77% to 0.89%   outside the peak search
AHB line words                                  256    0.76%            outside bus writes
Steering store control                          13     0.77%            outside the steering load
Ingest header and queue, peak hold, record      1,054  0.01% to 0.03%   almost always
load, steering response, AHB read and counters
=============================================== ====== ================ ============================================

The following table gives the 519 flip-flops outside every clock gate.
How often D differs from Q is not in the activity, so the load rate is
taken as the Q toggle rate per clock cycle, which counts no load of equal
data. The clock-pin power is the estimate of section 4.

===================== ====== ============== ============
Unit                  Flops  Clock pin mW   Load rate
===================== ====== ============== ============
Crossings             179    0.233          0.06%
Ingest                127    0.218          0.81%
Sequencer             120    0.206          below 0.01%
AHB registers         80     0.047          0.51%
Record                4      0.007          below 0.01%
Reset synchronizers   2      0.005          below 0.01%
Peak unit             1      0.002          below 0.01%
All                   519    0.716
===================== ====== ============== ============

6. SRAM accesses
================

A wrapper's clock gate lets one clock pulse through for each access, so
each access gives two toggles of the SRAM's clock pin (rise and fall).
The workload window holds 6 symbols (UEs of 1, 4 and 1 symbols in
``run_workload``). The following table gives the accesses per symbol
from the clock-pin rates, against the fewest that the data flow needs.
The counts follow exactly from the activity, and the power is an
estimate (2.69 pJ an access in both SRAM views).

================== ========= =============== ================ ===================== ======================
SRAM               Count     Accesses each   Reads, writes    Data flow needs       Internal power (mW)
                             per symbol      per symbol, all
================== ========= =============== ================ ===================== ======================
Tap                8         3,712           28,672, 1,024    7,168 reads           3.209
Steering, 2 groups 5         8,202.7         53,248, 85       832 reads             5.761 (all 8)
Steering, 1 group  3         4,106.7
Map, 1 group       3         160.2           about 96, 64     64 reads, 64 writes   0.212 (all 8)
Map, 2 groups      5         288.0 to 299.0  160 to 171, 128  128 reads, 128 writes
================== ========= =============== ================ ===================== ======================

The tap SRAMs give exactly the known figures: 28,672 reads, one a compute
cycle (7 groups x 64 delays x 64 antennas), and 1,024 writes from ingest,
so 3,712 accesses a SRAM. Each tap word holds 4 delay taps of one antenna
and is read 4 times a group, at delays d to d+3, so a word held over those
4 delays would need 1,024 reads a group, 7,168 a symbol. The steering
SRAMs are read 4,096 times a group in each of their banks, 2 banks in
groups 0 to 5 and one in group 6, which gives 53,248 reads. Each steering
word (16 beams of one antenna) is read once per delay bin, 64 times a
group, where once a group would do (832 reads). The 512 steering writes of
the window are the steering load before the first symbol. Each map line
that a batch touches is read and written once (448 batches a symbol, two
banks a batch in groups 0 to 5). The map reads above that count, 32 to 43
a symbol and bank, were not traced, and may be the record's map lines read
over the bus.

The counts were checked against the data flow's arithmetic only. No exact
source, such as the probe bench's SRAM monitors, was run.

7. Findings
===========

The following table ranks the causes by their power in the frozen block.
The ECO differs by at most 0.12 mW in each row.

=== ============================================= ========== ============================================
#   Cause                                         mW         Note
=== ============================================= ========== ============================================
1   Lane flip-flops' clock pins                   8.05       estimate, 6.60 in the pipeline registers
2   Steering SRAM reads and their read data nets  6.93       estimate, 64 reads where 1 would do
3   Lane logic                                    5.91
4   Clock tree buffers and clock nets             5.87
5   Lane flip-flops' data                         5.13       estimate, 13.18 less row 1
6   Tap SRAM reads and writes                     3.26       estimate, 3 reads in 4 repeat a word
7   SRAM leakage                                  3.09       estimate, 24 x 0.129
8   Repair and hold buffers                       2.47       top-level cells on lane pins 2.19
9   Clock pins of flip-flops outside every gate   0.72       estimate
10  Clock gates                                   0.18
=== ============================================= ========== ============================================

The lanes and the clock dominate. The lane pipeline registers take their
clock on every compute cycle, and the clock-pin power of all flip-flops is
larger than the clock tree's own. The steering SRAMs cost more than all
other SRAMs together, because each word is read again at every delay
bin. The registers outside every gate load in less than 1% of their
cycles, but their clock pins cost only 0.72 mW.

8. Not checked
==============

- The SRAM power, the switching of the steering read data nets and the
  leakage rest on the typical-only SRAM views and are estimates.
- The activity comes from a run without cell delays, so glitch power is
  left out, as in sign-off.
- The clock-pin estimate rests on flip-flops in one state only, D and Q at
  0 and SI at 1. The Liberty's clock-pin tables differ by state, so
  flip-flops in other states can cost somewhat more or less.
- The load rate of a register is its Q toggle rate. A load of equal data
  is not seen.
- The map reads above the data flow's count, and the SRAM counts against
  an exact source, are open.
- Repair and hold buffers are put in the unit of the first unit pin they
  drive. A buffer that drives pins of two units counts in one.
