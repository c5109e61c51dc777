=====================================
Pamiers-AOA Integration
=====================================

``aoa_top`` is a flat ASAP7 block of 275.400 by 229.500 um with 24 SRAM
macros, two asynchronous clocks, a tap stream in on the west edge, a
record stream out on the east edge and an AHB-Lite subordinate on the
south edge. It is delivered as the database after the kit update ECO, on
the updated kit. Its function and ports are given in the Pamiers-AOA
Specification and the Pamiers-AOA Interface document.

The SRAMs have typical views only, used at every corner with a 10% derate,
and no layout. Every slack inside the block that passes through an SRAM,
the power and the IR drop rest on those views and are estimates. The GDS
holds the SRAMs as empty cells under their LEF names, and the block's DRC
and LVS treat them as black boxes.

1. Views
========

1.1 Deliverables
----------------

``make handoff`` builds the views from the post-ECO database into
``build/handoff/``, and ``make check_handoff`` checks them against that
database. The LEF abstract, the timing models and the pin-order record are
the integration contract and are also kept in the repository under
``views/``, where ``make views`` copies them. The views are listed in the
following table.

==================================== =====================================================
View                                 Contents
==================================== =====================================================
``aoa_top.gds``                      the merged layout as signed off, SRAMs as empty cells
``aoa_top.v``                        Verilog netlist without fill and tap cells
``aoa_top_supply.v``                 the same with ``VDD`` and ``VSS``, for the SoC's LVS
``views/aoa_top.lef``                LEF abstract: outline, signal pins, ``VDD`` and ``VSS``
                                     straps on M8 and M9, obstructions on M1 to M7 with
                                     the M7 opening of section 5
``views/aoa_top_SS.lib``             late Liberty timing model at SS, with ``_TT`` and
                                     ``_FF`` models made alike
``views/aoa_top_SS_min.lib``         early Liberty timing model at SS, read with
                                     ``read_liberty -min``, with ``_TT_min`` and
                                     ``_FF_min`` models made alike
``aoa_top_SS.spef``                  parasitics, extracted with the updated rules, at SS,
                                     TT and FF (``_TT``, ``_FF``)
``aoa_top_func_SS.sdc``              constraints of each mode (``func``, ``shift``) at each
                                     corner, written by the timing tool with the port
                                     budgets resolved to numbers
``views/aoa_top_pin_order.csv``      every pin in order along each edge, with its layer,
                                     place and interface
==================================== =====================================================

The port budgets count from a register's clock arrival (section 2.3),
which differs by corner, so the written constraints are given for each
corner.

Each corner has a late model (``aoa_top_SS.lib``) and an early model
(``aoa_top_SS_min.lib``). The early model is the late one with each
clock-to-output table moved from the output's late path to its early path,
and is otherwise equal to it. The late model serves setup at the inputs and
behind the outputs, and the early model hold at the inputs and behind the
outputs. OpenSTA and OpenROAD take them as the max and min libraries of the
``aoa_top`` cell, in one corner or in each corner of ``define_corners``:

.. code-block:: tcl

   read_liberty -corner SS -max views/aoa_top_SS.lib
   read_liberty -corner SS -min views/aoa_top_SS_min.lib

Without ``-corner`` the two files serve the one corner of the session. A
late model read alone, without ``-max``, also serves min paths and reads
hold behind the outputs 55 to 365 ps optimistic at SS. Where the early
model lacks an arc of the late one, OpenSTA warns (``Warning 1111``) and
times that arc from the late model. The models hold the block's 5%
derates in their tables, so the SoC times the ``aoa_top`` cell with
derates of 1.0. The reset ports' arcs hold the clock tree's latency,
which the written ``set_max_delay`` bounds leave out, so those bounds are
kept from the SDC.

``make check_handoff`` times the models as the SoC does, at SS, TT and FF.
Under the model's own constraints, which give each input the slew of its
driving cell, it holds each port's setup and hold slack through them, with
the margins below taken back, to the flat block's within 2 ps or 1% of the
port's arc, whichever is larger. For the views of release 1.1 (run
handoff-4, rebuilt in the release run) the early arcs agreed within
1.29 ps and the late arcs within 2.21 ps.

Under the written constraints with their driving cells, a driving cell
sees each pin of a model as one lumped load where the block has its wire,
and the clock reaches the model's registers later than the block's. The
models that ``make handoff`` writes take the difference as a margin, by
port, data edge and corner. Every port then reads at least 0.1 ps less
setup slack through the late model, and less hold slack through the early
model, than on the block. The check fails on any edge that reads more,
and on any that reads more pessimistic than 2 ps or 1% of its arc in hold
or 10 ps in setup. The late models keep the lumped load's own pessimism in
setup at the long AHB write nets. In the views of release 1.3 (run
handoff-12) it reaches 8.40 ps at SS on the falling edge of
``ahb_hwdata[29]`` (section 8.4). The margins hold for a
``BUFx2_ASAP7_75t_L`` on every input and 3 fF on every output, as the
constraints give them.

The committed views of release 1.1 (run handoff-4) were made before the
margins. Under the driving cells they read up to 6.92 ps optimistic in
hold at the inputs (``ahb_hwdata[30]`` at TT) and 1.73 ps behind the
outputs, and up to 1.80 ps optimistic in setup at the inputs and 2.06 ps
behind the outputs (run handoff-5). With those views the SoC must add
that much margin, or time the interface with the netlist and SPEF.

1.2 Corners
-----------

The block is timed at the three corners of the following table, with 5%
on-chip variation on cells and nets, early and late.

====== ==================== ===========================================
Corner Conditions           Use
====== ==================== ===========================================
SS     0.63 V, 100 C        setup
TT     0.70 V, 25 C         setup and hold, power, IR drop
FF     0.77 V, 0 C          hold
====== ==================== ===========================================

2. Clocks
=========

2.1 Clock ports
---------------

The two clocks are given in the following table. They are asynchronous,
so the SoC may drive them from unrelated sources. Every crossing inside
the block passes a two-flop synchronizer, or is a word held by its sender
and taken by a synchronized enable, and needs no timing at the top.

============== ===== ======= ============ ===================== =============================
Clock          Edge  Pin     Period       Uncertainty, setup    Registers
                     layer                and hold
============== ===== ======= ============ ===================== =============================
``clk_core``   west  M4      741 ps       22 ps, 8 ps           all units but the AHB side
``clk_fabric`` south M5      2.222 ns     60 ps, 8 ps           AHB registers, fabric side of
                                                                the crossings
============== ===== ======= ============ ===================== =============================

In the scan shift mode both clocks run at 10 ns.

2.2 Insertion delay
-------------------

The insertion delay is the clock arrival at the registers' clock pins,
counted from the clock port, midway between early and late. It includes
the port's own delay behind the constraints' ``BUFx2_ASAP7_75t_L``
driver. SRAM clock pins and clock gates are not counted. The following
table gives the figures of the post-ECO database with the updated kit,
from ``make clock_report_eco`` on the layout of run kit-eco-5 (release
1.1) in the release run, one corner a session, with the wires extracted by
the updated rules.

============== ====== ========== ========= ========== ==========
Clock          Corner Registers  Min (ps)  Mean (ps)  Max (ps)
============== ====== ========== ========= ========== ==========
``clk_core``   SS     11,931     323.5     346.4      377.4
``clk_core``   TT     11,931     248.0     265.4      290.9
``clk_core``   FF     11,931     204.5     219.7      244.2
``clk_fabric`` SS     710        171.3     178.1      183.7
``clk_fabric`` TT     710        128.8     134.3      139.7
``clk_fabric`` FF     710        104.5     109.4      115.2
============== ====== ========== ========= ========== ==========

2.3 Port budget reference
-------------------------

Every input and output budget counts from the clock edge as it reaches the
block's registers at their mean arrival, at the corner that is timed, and
not from the clock port. The constraints take as reference the register
whose arrival lies nearest that mean. An input with a 300 ps budget must
therefore settle at the pin within 300 ps after the edge reaches the mean
of the block's registers, that is after the mean insertion delay of
section 2.2, and must not change before that instant. An output with a
370 ps budget leaves the SoC 370 ps from the pin to its capturing register,
counted from the same instant of the next edge. The SoC aligns its own
clock to the mean insertion delay, or counts the difference into its side
of each budget.

The registers on port paths lie within 5% of their clock's period, or
30 ps where that is more, of the mean: 37.05 ps on ``clk_core`` and
111.1 ps on ``clk_fabric``. The following table gives the farthest port
register from the mean.

=================================== ============================== ==============================
Run                                 ``clk_core`` at SS, TT, FF     ``clk_fabric`` at SS, TT, FF
=================================== ============================== ==============================
signoff-7, frozen design            27.7, 27.8, 27.3 ps            3.4, 3.8, 4.0 ps
signoff-8, post-ECO                 29.8, 29.8, 29.1 ps            4.0, 4.3, 4.3 ps
signoff-14, frozen, release 1.1     29.5, 20.2, 18.4 ps            6.6, 5.3, 5.6 ps
signoff-15, post-ECO, release 1.1   31.1, 21.1, 19.6 ps            6.8, 5.4, 5.8 ps
=================================== ============================== ==============================

3. Ports
========

3.1 Port budgets
----------------

The budgets of the functional mode are given in the following table. Each
is the SoC's share of the period, counted as in section 2.3. The minimum
of every budget is 0. The block's own share is the period less the budget
and the setup uncertainty. Inputs are timed as driven by a
``BUFx2_ASAP7_75t_L`` and outputs as loaded with 3 fF, so the SoC must
drive each input at least that strongly and load each output no more. The
transition limit of 320 ps holds every pin of the block, the ports
included.

==================== ============================================ ============ ========== ===========
Interface            Ports                                        Clock        Budget     Block's
                                                                                          share
==================== ============================================ ============ ========== ===========
tap stream, in       ``tap_valid``, ``tap_data``, ``tap_last``    clk_core     300 ps     419 ps
tap stream, out      ``tap_ready``                                clk_core     300 ps     419 ps
record stream, in    ``rec_ready``                                clk_core     370 ps     349 ps
record stream, out   ``rec_valid``, ``rec_data``                  clk_core     370 ps     349 ps
AHB-Lite, in         ``ahb_*`` inputs, ``rst_fabric_n``           clk_fabric   1.0 ns     1.162 ns
AHB-Lite, out        ``ahb_hreadyout``, ``ahb_hresp``,            clk_fabric   1.0 ns     1.162 ns
                     ``ahb_hrdata``, ``irq``
scan, chains 0 to 6  ``scan_in[6:0]``, ``scan_out[6:0]``,         clk_core     296.4 ps   422.6 ps
                     ``scan_en``, ``scan_mode``
scan, chain 7        ``scan_in[7]``, ``scan_out[7]``              clk_fabric   888.8 ps   1.273 ns
==================== ============================================ ============ ========== ===========

``rst_core_n`` is asynchronous. Its wire inside the block is bounded by
one core period (741 ps), and it has no hold check. In the functional
mode ``rst_fabric_n`` reaches only ``clk_fabric`` logic and is timed as
an AHB input. The core's view of the fabric reset starts from a
``clk_fabric`` flip-flop that samples the port, and its path into
``clk_core`` is a crossing bounded by one core period. In the scan shift
mode every port has a 4.0 ns budget at 10 ns.

3.2 Resets
----------

Each domain has its own reset, as the following table gives. The
behaviour is that of the Pamiers-AOA Specification, sections 2.2 to 2.4.

================ ============== =========================================== ==========================================
Reset            Domain         Assertion and release                       Ports while in reset
================ ============== =========================================== ==========================================
``rst_core_n``   ``clk_core``   asserted asynchronously, acts at the second ``tap_ready`` and ``rec_valid`` low,
                                rising edge after it falls, released at the ``rec_data`` zero; a beat taken at the
                                fourth rising edge after it rises           first two edges after the fall is discarded
``rst_fabric_n`` ``clk_fabric`` AHB ``HRESETn``, synchronous to             ``ahb_hreadyout`` high, ``ahb_hresp`` low,
                                ``clk_fabric``; a transfer in the first     ``irq`` low, from the first rising edge in
                                cycle after release is taken                reset
================ ============== =========================================== ==========================================

While the core alone is in reset the AHB registers keep working,
steering accesses get ERROR without a handshake and ``STATUS.core_reset``
reads 1. While the fabric alone is in reset the core keeps its applied
configuration and finishes the UE in progress, and its status events are
not reported.

3.3 Scan
--------

The scan ports sit on the north edge (M5). ``scan_en`` and ``scan_mode``
must be held low in functional operation, where sign-off times the block
with both at 0. The shift mode has ``scan_mode`` and ``scan_en`` high and
both clocks at 10 ns. ``scan_en`` is also the test enable of every clock
gate. The chains are given in the following table, as stitched by
location in run route-17 (release 1.1), whose scan shift passed through
every chain (``make scan_check`` and ``make scan_check_eco`` in the
release run). The kit update ECO replaced no flip-flop.

====== ============== ======== =====================================
Chain  Clock          Flops    Ports
====== ============== ======== =====================================
0 to 6 ``clk_core``   1,703 or ``scan_in[0]`` to ``scan_in[6]``,
                      1,704    ``scan_out[0]`` to ``scan_out[6]``
7      ``clk_fabric`` 708      ``scan_in[7]``, ``scan_out[7]``
====== ============== ======== =====================================

The eight chains hold 12,635 flip-flops. No chain mixes clocks, and none
ends on a synchronizer's first stage.

4. Power
========

4.1 Supply pins and grid
------------------------

``VDD`` and ``VSS`` are the only supply pins. Each has 13 vertical M9
straps, 1.6 um wide, over the full core height at a 21.6 um pitch, and
each ``VSS`` strap lies 3.2 um west of a ``VDD`` strap, centre to centre. The grid is given in the following table.

====== ========== =========== ========== ======================================
Layer  Direction  Width (um)  Pitch (um) Use
====== ========== =========== ========== ======================================
M1, M2 horizontal 0.018       0.270      cell rails along the rows
M5     vertical   0.120       5.40       from the rails up to M6
M6     horizontal 0.288       5.40       with a second 0.544 um pair under the
                                         M7 opening
M7     vertical   0.544       10.80      outside the M7 opening only
M8     horizontal 1.600       21.60      block mesh
M9     vertical   1.600       21.60      block mesh and supply pins
====== ========== =========== ========== ======================================

Over the SRAMs M5 straps at a 2.70 um pitch reach the macros' M4 supply
pins.

4.2 IR drop
-----------

The static drop of each rail is limited to 3% of the 0.70 V supply in
all, from the SoC's supply to every cell pin. The SoC grid's drop to the
block's M9 pins adds to the block's own. Sign-off feeds each net at its 13
M9 pin shapes with an ideal supply, at the workload's power at TT with
3 mW for each SRAM (Pamiers-AOA Specification, section 5), so its figure
is the block's own share. The following table gives that share and what
is left for the SoC grid (estimates).

================= =================== =================== ==================== ====================
Run               Block, ``VDD``      Block, ``VSS``      Left for the SoC,    Left for the SoC,
                                                          ``VDD``              ``VSS``
================= =================== =================== ==================== ====================
signoff-7, frozen 2.29% (16.0 mV)     2.22% (15.6 mV)     0.71% (5.0 mV)       0.78% (5.4 mV)
signoff-8, ECO    2.31% (16.2 mV)     2.25% (15.7 mV)     0.69% (4.8 mV)       0.75% (5.3 mV)
signoff-14, 1.1   1.73% (12.1 mV)     1.62% (11.4 mV)     1.27% (8.9 mV)       1.38% (9.6 mV)
signoff-15, 1.1   1.75% (12.2 mV)     1.64% (11.5 mV)     1.25% (8.8 mV)       1.36% (9.5 mV)
================= =================== =================== ==================== ====================

The largest drop lies near the south edge under the M7 opening (at
146.0 um, 13.8 um in signoff-7; at 134.8 um, 14.9 um in signoff-14 and
signoff-15), where no strap reaches down through M7 and M6 brings the
current in from both sides. Release 1.1 is the block to integrate; the
release 1.0 rows are kept for comparison.

4.3 Power
---------

The following table gives the power of the block on the bench's workload
at TT, with ``clk_core`` at 741 ps (estimate).

================= ============ ============
Run               Total        SRAMs
================= ============ ============
signoff-7, frozen 115.4 mW     85.5 mW
signoff-8, ECO    115.8 mW     85.6 mW
signoff-14, 1.1   110.4 mW     80.5 mW
signoff-15, 1.1   110.8 mW     80.6 mW
================= ============ ============

5. Routing
==========

Signals may use M1 to M7 and in practice use M2 to M7 (signoff-7, and
signoff-14 and signoff-15 for release 1.1, found no wire on M1). M8 and M9 carry only the supply. The middle third of the die's
width is left free on M7 over the full height for the SoC's fronthaul
buses, from x = 91.776 um to x = 183.616 um (91.84 um, whole M7 tracks).
The block's M8 and M9 straps cross it. M1 to M6 over the whole die, and M7
outside the opening, are the block's.

The pins sit on the edges given in the following table, in the order of
the pin-order record.

====== ====== ==================================================== =================
Edge   Layer  Ports                                                Span of the edge
====== ====== ==================================================== =================
west   M4     ``clk_core``, ``rst_core_n``, tap stream             5% to 95%
east   M4     record stream                                        5% to 95%
south  M5     ``clk_fabric``, ``rst_fabric_n``, AHB-Lite, ``irq``  10% to 90%
north  M5     scan                                                 30% to 70%
====== ====== ==================================================== =================

6. Kit update
=============

The views are made on the updated kit, which bars every SLVT cell below x1
drive and every AOI333 and OAI333, and raises wire capacitance by 12% on
M1 to M3 and by 8% on M4 to M7. The ECO on the frozen routed database gave
each SLVT cell below x1 its LVT twin, with the same drive, footprint and
pins, so its wires stayed. An AOI333 or OAI333 would have been split into
an AO333 or OA333 and an inverter, and the design holds none. The change
count of ``make check_eco`` against the frozen design of release 1.1, in
the release run, gives 1,883 instances replaced, none split, and 37 other
instances changed (10 added and 27 resized, 0.04% of 89,554 frozen
instances with fill left out, against a limit of 5%). The LEF and the
GDS cells are those of the installed kit.

7. Release 1.2
==============

Release 1.2 adds the peak shift of the first-path search (section 1.8 of
the Pamiers-AOA Specification) as a functional ECO on the database of
release 1.1. Outline, pins, pin order, LEF abstract and supply grid are
those of release 1.1, and so are the clock tree's cells but for one leaf
buffer that the ECO adds (section 7.3). This section lists what the SoC
sees change.

7.1 Registers
-------------

The register map changes in two places, given in the following table.
Software written for release 1.1 leaves ``THRESH[11:8]`` at 0, and the
block then sends exactly the records of release 1.1.

========== =========== ============ ============================================
Register   Release 1.1 Release 1.2  Change
========== =========== ============ ============================================
``ID``     0x414F4101  0x414F4102   version
``THRESH`` [7:0]       [11:0]       [11:8] peak shift ``K``, read and write, reset 0
========== =========== ============ ============================================

7.2 Scan chains
---------------

The ECO adds 44 flip-flops, all scan flip-flops stitched into the chains
of their own clock beside their neighbours, so the chain lengths change as
the following table shows (threshold ECO database, scan chain report of
the ECO).

========== =========== ============ ============
Chain      Clock       Release 1.1  Release 1.2
========== =========== ============ ============
0 to 2     clk_core    1,704 each   1,709 each
3          clk_core    1,703        1,709
4 to 6     clk_core    1,704 each   1,709 each
7          clk_fabric  708          716
all                    12,635       12,679
========== =========== ============ ============

7.3 Port timing
---------------

The models of release 1.2 differ from those of release 1.1 for two
reasons. Every port's tables now carry the margin under the written SDC's
driving cells (section 1.1), of up to 6.73 ps on the hold of an input and
up to 1.90 ps on its setup at SS. The database change moves the timing at
the ports as well, which the following table gives as the change of the
models without margins against the committed models of release 1.1, over
each group's arcs, at SS (run handoff-7, compared by
``scripts/compare_models.py``; 872 arcs moved by more than 2 ps or 1%). A
positive setup change needs more time before the clock edge, and a
positive output change gives a later output.

========================================= ================== ================= ==============================================================
Ports                                     Setup or output    Hold              Cause
========================================= ================== ================= ==============================================================
``ahb_hwdata[11:8]``                      +23.2 to +169.7 ps -5.5 to +7.9 ps   new paths into ``THRESH[11:8]``
``ahb_hrdata[0,1,8:11]``                  -43.9 to +63.3 ps                    read multiplexer of ``ID`` and ``THRESH`` rebuilt
other ``ahb_hrdata``                      -11.0 to +36.9 ps                    read multiplexer's cells resized by the repair
``rst_fabric_n``                          +28.5 to +54.0 ps  -21.2 to +13.4 ps new registers of ``THRESH[11:8]`` on its reset
``rst_core_n``                            -18.1 ps                             clock insertion delay, below
other AHB inputs                          -14.8 to +5.2 ps   +1.1 to +11.7 ps  clock insertion delay of ``clk_fabric``, below
``ahb_hreadyout``, ``ahb_hresp``, ``irq`` +6.9 to +9.2 ps                      clock insertion delay of ``clk_fabric``, below
``tap_*`` inputs                          -12.8 to -8.9 ps   +9.8 to +14.0 ps  clock insertion delay of ``clk_core``, below
``tap_ready``                             +10.0 ps                             clock insertion delay of ``clk_core``, below
``rec_data``, ``rec_valid``               -9.7 to +16.9 ps                     clock insertion delay of ``clk_core`` and resized cells, below
``rec_ready``                             -10.6 to -10.4 ps  +11.7 to +15.9 ps clock insertion delay of ``clk_core``, below
``scan_*``                                -17.7 to +19.9 ps  +6.2 to +19.8 ps  clock insertion delay of both clocks, below
========================================= ================== ================= ==============================================================

The clock tree keeps its cells, places and wires but for one leaf buffer,
which the ECO adds beside the 19 new flip-flops of the peak unit's clock
gate, driven from the same net as the nearest leaf buffer of that gate.
The models' clock tree paths grow by 8.5 to 15.5 ps on ``clk_core`` and
5.3 to 8.4 ps on ``clk_fabric`` at SS (7.1 to 20.3 ps and 4.4 to 5.7 ps
at TT). The wires that the ECO routed again lie closer to the clock wires
than the tree's double spacing kept the routes of release 1.1: on the
ECO's earlier database, without the new leaf buffer (run handoff-6), the
tree's extracted capacitance rose by 323 fF over 105 of its 590 nets at
TT, up to 28 fF on a leaf and 5.9 fF on a gate's trunk; this was not
measured again on the final database. The SoC's clock budget to the
block's pins and its port timing must be read from the views of release
1.2.

8. Release 1.3
==============

Release 1.3 puts spare cells into the frozen block and adds the record's
peak shift field as a metal-only ECO on them (sections 1.9 and 8 of the
Pamiers-AOA Specification). Its frozen block differs from release 1.1's by
the spare cells and by the core's view of the fabric reset, which now
starts from a ``clk_fabric`` register (section 3.1), and it was placed and
routed anew (run lay-9). Outline, pins, pin order, LEF abstract and supply
grid are those of release 1.2, while every cell and wire below M8 may
stand elsewhere. The kit ECO and the threshold ECO were made again on the
new base, and the record ECO on the threshold ECO's database. The views of
this release come from the record ECO's database (run handoff-12).

8.1 Record and registers
------------------------

The record and register map change as the following table gives.
Software that leaves ``THRESH[11:8]`` at 0 reads the records of release
1.2, with ``rec_data[31:28]`` at 0.

=================== ============== ============== ===========================================================
Item                Release 1.2    Release 1.3    Change
=================== ============== ============== ===========================================================
``rec_data[31:28]`` reserved, 0    ``peak_shift`` ``K`` that the UE's first-path search used, 0 for an aborted UE
``ID``              0x414F4102     0x414F4103     version
=================== ============== ============== ===========================================================

8.2 Spare cells left for later changes
--------------------------------------

The record ECO reconnected 44 of the 2,014 spare cells of the base, so
the spares of the following table are left (run rec-13, the record ECO's
change report and the base's spare cell report).

==================== ====== ==== ========================================
Master (``_75t_L``)  Placed Used Left
==================== ====== ==== ========================================
``SDFHx1``           212    0    212
``BUFx4``            106    21   85
``NOR2xp33``         106    14   92
``OR2x2``            106    3    103
``OAI21xp5``         106    2    104
``AND2x2``           106    1    105
``OAI22xp5``         106    1    105
``AO22x1``           106    1    105
``AOI22xp5``         106    1    105
other gates,         954    0    954 (NAND2, AOI21, XOR2, INVx1, INVx3,
buffers and ties                     BUFx2, TIEHI, TIELO)
total                2,014  44   1,970
==================== ====== ==== ========================================

The ECO took 22 cells from the MAC array column, 18 from the east channel
and 4 from the south band, two of which are the buffers at the pins of
``ahb_hwdata[17]`` and ``ahb_hwdata[30]`` (section 8.4). By region, 889
cells are left in the south band (AHB ports), 529 in the MAC array column
(register block, crossings, sequencer), 514 in the east channel (peak
unit, record slice) and 38 in the west channel. Each group's inputs that the ECO did not reconnect stay
on its tie-low nets.

8.3 Scan chains
---------------

The record ECO uses no spare flip-flop, since the four record registers
that take the field were already in the netlist and in the chains. Chain 7
holds one flip-flop more than in release 1.2, the ``clk_fabric`` register
``u_cdc.fabric_reset_sampled_n`` that samples ``rst_fabric_n`` for the
core's view of the fabric reset. The chain lengths are given in the
following table (scan chain reports of lay-9's base and of the record
ECO).

========== =========== ============ ============ ============
Chain      Clock       Release 1.2  Base         Release 1.3
========== =========== ============ ============ ============
0 to 2     clk_core    1,709 each   1,704 each   1,709 each
3          clk_core    1,709        1,703        1,709
4 to 6     clk_core    1,709 each   1,704 each   1,709 each
7          clk_fabric  716          709          717
all                    12,679       12,636       12,680
========== =========== ============ ============ ============

The threshold ECO adds its 44 flip-flops to the base's chains as in
release 1.2 (section 7.2).

8.4 Port timing
---------------

Against the committed models of release 1.2, compared with their margins
in the late model at SS (``scripts/compare_models.py``, run handoff-12),
864 arcs moved by more than 2 ps or 1%, and the two arcs of
``rst_fabric_n`` on ``clk_core`` are gone. Almost all of them moved
because the block was placed and routed anew, and the clock tree with it.
The following table gives each group's range at SS. A positive setup
change needs more time before the clock edge, and a positive output change
gives a later output.

=========================================== ================ ================ ===============================================================
Ports                                       Setup or output  Hold (ps)        Cause
                                            (ps)
=========================================== ================ ================ ===============================================================
``ahb_hrdata``                              -31.8 to +220.4  none             new base; ``ahb_hrdata[0]`` through the ECO's spare gates of
                                                                              the ``ID`` read path, by far the largest
other AHB inputs                            -162.7 to +176.0 -115.1 to +91.1  new base, register block placed and routed anew;
                                                                              ``ahb_hwdata[17]`` and ``[30]`` behind spare buffers
``ahb_hreadyout``, ``ahb_hresp``, ``irq``   -50.0 to +60.0   none             new base
``tap_*`` inputs                            -21.1 to +157.9  -143.3 to +17.6  new base, ingest placed and routed anew
``tap_ready``                               -151.1 to -138.6 none             new base
``rec_data[27:0]``, ``rec_data[127:32]``    -129.9 to +77.8  none             new base, record slice placed and routed anew
``rec_data[31:28]``                         -52.1 to -19.6   none             the ECO's new cones and spare buffers on these bits
``rec_valid``                               -52.9 to -51.6   none             new base
``rec_ready``                               -20.0 to -4.8    +2.3 to +8.5     new base
``rst_core_n``                              +85.4            none             new base
``rst_fabric_n``                            +7.0 to +22.9    -67.6 to -43.3   new base; arcs on ``clk_core`` gone, as the port now reaches
                                                                              only ``clk_fabric`` registers (section 3.1)
``scan_*``                                  -138.9 to +125.1 -123.7 to -3.3   new base, chains stitched anew
``clk_core`` tree path                      +5.0 to +7.4     +14.4 to +16.1   tree built anew on the new base
``clk_fabric`` tree path                    +3.2 to +7.4     +7.2 to +8.9     tree built anew on the new base
=========================================== ================ ================ ===============================================================

Against the views of run handoff-11 (commit 9d2f913), made before the
threshold ECO held its start's flip-flops and before the port buffers, 187
arcs moved by more than 2 ps or 1% in the late model at SS, as the
following table gives. The threshold ECO's repair sized two inverters of
the ``ahb_hrdata`` read select path down from ``INVx2`` to ``INVx1``,
which made most read data outputs later, and the record ECO's spare path
of ``ahb_hrdata[0]`` is earlier. The write data inputs moved where the
threshold ECO's cells of ``THRESH[11:8]`` changed their paths, and the
hold of ``ahb_hwdata[17]`` and ``ahb_hwdata[30]`` fell behind the buffers
at their pins.

=========================================== ================ ================
Ports                                       Setup or output  Hold (ps)
                                            (ps)
=========================================== ================ ================
``ahb_hrdata``                              -78.3 to +85.3   none
AHB inputs                                  -11.6 to +47.0   -36.6 to +8.3
``rec_data``                                -6.0 to +2.5     none
``rst_core_n``, ``rst_fabric_n``            -2.9 to +2.2     -2.6 to -1.1
``scan_*``, ``tap_*`` inputs                -0.3 to -0.1     none
=========================================== ================ ================

The margins under the written driving cells (section 1.1) are given in
the following table, the largest over the ports (run handoff-12).

====== =================== =================== =================== ===================
Corner Setup, inputs       Hold, inputs        Clock-to-output,    Clock-to-output,
                                               setup               hold
====== =================== =================== =================== ===================
SS     105, up to 1.88 ps  131, up to 9.29 ps  138, up to 2.26 ps  173, up to 1.83 ps
TT     104, up to 1.36 ps  131, up to 8.69 ps  138, up to 1.98 ps  173, up to 1.28 ps
FF     104, up to 1.02 ps  114, up to 7.93 ps  138, up to 1.88 ps  166, up to 0.93 ps
====== =================== =================== =================== ===================

The largest hold margins are those of the long AHB write nets, led by
``ahb_hwdata[29]`` (9.29 ps on its falling edge at SS). The timing repair
of the base placed the input buffers of the upper write data bits 50 to
80 um from their pins on the south edge, so the models' lumped loads on
those ports are large. The record ECO connects a spare ``BUFx4`` within
11 um of the pins of ``ahb_hwdata[17]`` and ``ahb_hwdata[30]``, whose late
models had read 9.63 and 11.41 ps less setup slack at SS than the block.
Under the driving cells the late models now read at most 8.40 ps less
(``ahb_hwdata[29]``), within the 10 ps bound of section 1.1, and ``make
check_handoff`` passes all 11 checks on these views. The error is on the
safe side, as the SoC sees less setup slack at those ports than the block
has.

The record ECO itself changes no clock net. Against the threshold ECO, its
new wires raise the tree's extracted capacitance by 3.8 fF at SS, and every
sink on the 462 unchanged leaves moves by 0.64 ps at most (``make
record_clock_change`` on the threshold ECO thr-eco-11 and the record ECO
of rec-13). The threshold ECO keeps every sink on the 443 leaves that it
leaves unchanged within 1.78 ps of the kit ECO's arrival at SS (``make
threshold_clock_change``). The SoC's clock
budget and port timing must be read from the views of release 1.3.
