=====================================
Pamiers-AOA Design Review Findings
=====================================

The block's plan was reviewed before design work by readers who had no part
in it and who worked concrete cases through it. A second reading of the
plan and the requirements followed. When ``LANES`` was raised from 16 to
20, the change was reviewed again (R13 to R15), and the revised
specification was read once more by a reader with no part in it, who worked
the group, batch and map cases through it (R16 to R20). The closure of the
20-lane block and its kit update ECO were reviewed in the same way (R21 to
R24), and so was release 1.0 as handed off (R25 to R27). The power recovery
of release 1.1, which takes the delay bins in pairs, was reviewed from the
requirements and the revised specification by a reader with no part in it
(R28 to R34). Its RTL had been written and simulated by then, and its
layout not yet built. Release 1.1 as handed off was read for its views and
its CI (R35 and R36). The peak shift of release 1.2 was reviewed from the
requirements and the revised specification by a reader with no part in it,
with its RTL patch written and its bench and layout not yet done (R37 to
R43). The review of release 1.2 as handed off gave R44 to R46. The spare
provision and the record field of release 1.3 were read from the
requirements and the revised specification by a reader with no part in
them, who worked concrete cases through them, with the RTL patch written
and the base with spares placed and routed (R47 to R58). Each finding below shows a failing case of the plan
as first written. The specification carries every fix, and the last column
names the test or run that covers it.

1. Findings
===========

The findings of every reading are listed in the following table. Bench
runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Choosing ``LANES`` for the nearest cell count: 3% over at 16 lanes selects 15, which needs 9 groups and 36,864 cycles against 34,000
     - high
     - ``LANES`` is chosen among the values that meet the throughput goal with every group in at most two banks (16, 17, 18, 20); the trial synthesis at 16 lanes counted 42,272 cells, 45% under, so 20 was set; a count off the estimate corrects the planned size and no unit is cut or padded
     - trial synthesis record with cells per unit at 16 and 20 lanes; ``test=workload`` prints ``symbol_cycles``
   * - R2
     - ``LANES`` = 12 leaves group 10 reaching beam 131, whose bank index 8 wraps onto bank 0 and corrupts beams 0 to 3
     - medium
     - first fixed by accepting only 8 and 16; at 20 lanes the partial last group is defined (R13) and only 16, 17, 18 and 20 elaborate (R15)
     - elaboration with ``LANES`` = 19 fails
   * - R3
     - One absolute shift cannot serve two UEs four exponents apart: the weak UE's floor rounds to 0 or the strong one saturates
     - medium
     - scaling relative to symbol 0's exponent, programmable gain shift, saturation flag and exponent in the record
     - ``test=exponent``
   * - R4
     - Synchronous resets behind closed clock gates leave state unknown after reset
     - high
     - register clock gates forced open in reset; ports and RAM enables forced low
     - assertions in every unit; four-state simulation after reset
   * - R5
     - Toggle handshakes across a one-sided reset lose or fake a steering line and flip configuration parity
     - high
     - four-phase handshakes idle while either domain is in reset; configuration sent again after either reset
     - ``test=core_reset``, ``test=fabric_reset``
   * - R6
     - A synchronizer on ``rst_fabric_n`` drops the first AHB transfer after release
     - high
     - ``rst_fabric_n`` used directly as the fabric's synchronous reset
     - ``test=fabric_reset``
   * - R7
     - A synchronous reset on ``tap_ready`` leaves the port open while ingest is already in reset
     - high
     - ``tap_ready`` and ``rec_valid`` forced low by the same synchronized reset that resets the logic behind them
     - bench assertion, ``test=core_reset``
   * - R8
     - A steering commit decided on a stale fabric status copy writes the store under a running UE
     - medium
     - the core decides each commit and fetch; refusal is ERROR
     - ``test=steering``
   * - R9
     - A discarded symbol 0 lets symbol 1 add onto the previous UE's map; a discarded last symbol loses the record
     - medium
     - every header checked; a bad symbol aborts its UE, which still sends a record; only index 0 initializes the map
     - ``test=malformed``
   * - R10
     - Interpolation at edges and in saturation wraps to other beams or delays or divides by zero
     - medium
     - ties to lower beam then delay; no wrapping; offset 0 at edges, zero denominator and saturated peak
     - ``test=peaks``
   * - R11
     - The locked cell ceiling allows 156,000 cells, which this machine cannot sign off
     - medium
     - synthesis fails above 105,000 cells
     - cell guard seen to fail on a low limit
   * - R12
     - M6 straps under the M7 keep-out drop about 3.7%, and free-running SRAM clocks add about 3.6 mW each
     - medium
     - M6 about three times as wide there; each SRAM clock gated by its own enable
     - IR estimate at the floorplan
   * - S1
     - The asynchronous reset output forces RAM enables and clock gates inside their setup window, so a runt clock pulse can corrupt the steering store
     - high
     - two ordinary flops after the asynchronous capture; only their output resets logic and forces enables and ports
     - ``test=core_reset``; clock gate timing checks at sign-off
   * - S2
     - A domain's reset enters the other, running domain without synchronized assertion, so the handshake flops can disagree
     - high
     - each receiving domain adds two flops of its own clock after the asynchronous capture
     - ``test=core_reset``, ``test=fabric_reset``
   * - S3
     - The first path has three readings (first bin met, end of the run, earliest bin) and the interpolated bin is not stated
     - medium
     - the first path is the lowest bin below the peak above the threshold; the fractional delay refines the peak bin
     - ``test=peaks``
   * - S4
     - A lost last symbol followed by the next UE's symbol 0 costs two UEs, and after a core reset a sample beat read as a header gives a record with a sample as id
     - medium
     - a valid index-0 header aborts the open UE and opens a new one; other symbols with no open UE are dropped without a record
     - ``test=malformed``
   * - S5
     - Configuration applied only at a UE boundary never disables an engine whose traffic stopped mid-UE, so steering loads are refused for ever
     - medium
     - clearing enable takes effect at the next symbol boundary and aborts the open UE; the tap buffer does not count towards idle
     - ``test=disable``
   * - S6
     - Interleaved steering accesses through one buffer can commit a line mixed from two addresses with OKAY
     - medium
     - write buffer with line address and word-valid bits; word 7 commits only a complete line, else ERROR; separate read buffer
     - ``test=steering``
   * - R13
     - The partial group 6 at 20 lanes breaks a batch hand-off of ``LANES`` results: 8,192 results a symbol are 409.6 batches of 20, bank index 8 wraps onto bank 0 and overwrites beams 0 to 11; waiting for 20 results hangs the engine at group 6; gating lanes 8 to 19 whole loses group 5's bin-63 results on beams 108 to 119
     - high
     - a batch is one group at one bin, 448 a symbol, tagged with its group; groups 0 to 5 update two map lines, group 6 bank 7 alone; idle lanes get no valid bit but their shift stages keep running; an assertion holds every steering and map bank index at 7 or below
     - ``test=streaming`` (no bubble, new UE after a one-symbol UE), ``test=map`` (all 8,192 cells against the model after each UE), ``test=gates`` (banks per group)
   * - R14
     - The 20-lane outline was misstated: macros counted at Liberty area and cells at the trial's count, so the frozen 16-lane core would hold the 20-lane netlist at about 63.9%
     - medium
     - outline derived again from the 20-lane netlist, macros by LEF outline, and frozen anew (specification, sections 4 and 8)
     - synthesis record at 20 lanes; floorplan check on the new outline
   * - R15
     - At 19 lanes group 5 (beams 95 to 113) spans three banks, so beams 112 and 113 multiply stale bank 7 data; 6 to 15 lanes miss the throughput goal
     - medium
     - only 16, 17, 18 and 20 elaborate
     - ``make bench_lanes``: three probe runs at 16 lanes, and 19 refused at elaboration
   * - R16
     - The group rule stated for 20 lanes, applied to 16, 17 or 18, makes groups read a bank they have no beam in, and leaves group 7 at 17 and 18 lanes undefined
     - medium
     - the general rule in section 1.5: group ``g`` holds ``min(L, 128 - L g)`` beams and reads banks ``L g / 16`` to ``(L g + n - 1) / 16``
     - ``make bench_lanes`` at 16 lanes, with ``test=gates`` checking the banks per group
   * - R17
     - Batches carry only their group, so the last batches of symbol 0, drained after symbol 1 starts, would take symbol 1's shift and init flag, and a saturation of an aborted UE's last batch would flag the next UE
     - medium
     - the power unit takes each symbol's settings at its start and applies them from its first batch, counting batches; saturation of a closed UE is not counted
     - ``test=exponent``, ``test=streaming``, ``test=map``
   * - R18
     - Closing lanes 8 to 19's gates when group 6's first address is issued drops antennas 58 to 63 of their bin-63 results in group 5
     - medium
     - each stage's enable is a valid bit carried with the data; the shift stage has its own enable
     - ``test=map`` (beams 108 to 119 at bin 63), ``test=gates``
   * - R19
     - ``G`` named both the group count and the ``GAIN`` shift, so the scaling formula read with ``G`` = 7 is 2^17 too high
     - low
     - the group count is named ``GROUPS``
     - none needed (text only)
   * - R20
     - The macro area in the floorplan section did not match the macro sizes given (30,514 against 30,515.5 um2)
     - low
     - corrected to 30,515.5 um2
     - none needed (text only)
   * - R21
     - The kit ECO's hold stage pads hold: kit-eco-2 added 940 hold buffers, most on ends that met the 8 ps margin, so its change count (1.27%) measured the repair tool rather than the update
     - medium
     - the hold stage repairs only the ends under the margin, as the frozen ECO stage does; one end missed (``tap_data[20]`` into ``u_ingest.beat_data[20]``, +7.3 ps at FF), which was already at +3.9 ps on the frozen layout and gained 0.9 ps in the update; 1 buffer added, other changes 0.13%
     - ``make kit_eco check_eco`` (kit-eco-3); ``make hold_end`` (hold-end-1)
   * - R22
     - The ECO's frozen table kept no placement, so a cell moved by the ECO for no reason would pass sign-off
     - medium
     - ``placement`` is kept; the 26 cells that repair resized and the legalizer then moved are listed under ``except``, generated by ``make eco_except``; the change count fails on any other moved cell and on a stale list
     - ``frozen`` in the ECO's sign-off; ``make check_eco check_eco_faults``
   * - R23
     - The flow's and sign-off's hold at the tap inputs differed by 4 ps with no stated cause
     - low
     - confirmed: read before the parasitics, the constraints take ``u_peak.ue_id[0]`` as the ``clk_core`` port reference at FF, 7.2 ps later than sign-off's ``u_lane[13].u_lane.operand_tap_im[5]``, and ``tap_data[20]`` reads +11.1 ps against +3.9 ps; the frozen flow stays as it is, and the kit ECO reads the parasitics first
     - ``make port_reference`` on the frozen database (port-reference-1)
   * - R24
     - The coefficient bus, the tap broadcast and the map read, long routes that take the raised capacitance, had no figure across the update
     - medium
     - worst SS setup of each group on the frozen kit, on the updated kit before repair and after the ECO: +86.8, +60.3, +49.7 ps; +103.1, +87.3, +62.7 ps; +112.0, +89.6, +70.6 ps
     - ``make risk_paths`` (risk-1)
   * - R25
     - Each output of the Liberty models has one clock-to-output arc, from its late path, so the SoC cannot time hold behind the block's outputs from the views (55 to 365 ps optimistic at SS)
     - medium
     - ``make handoff`` writes an early model of each corner beside the late one (``aoa_top_<corner>_min.lib``, read with ``read_liberty -min``), whose clock-to-output tables are the late ones moved by each output's early-to-late difference with the derates; ``make check_handoff`` holds both models' setup and hold at the ports to the flat block's within 2 ps or 1% at SS, TT and FF (worst early difference 1.25 ps) and fails on a missing early arc, which OpenSTA would only warn of
     - ``make check_handoff check_handoff_faults`` (handoff-3, handoff-4, and the ``handoff`` steps of the release 1.1 run); sign-off ``rebuilt`` of ``signoff/aoa_eco.toml`` on the six committed models
   * - R26
     - The README's targets table gave the synthesized-cell guard as 105,000, while the size check reads a plan of 104,000 cells and a ceiling of 156,000
     - low
     - the table gives the planned 104,000 cells and the check's ceiling of 156,000 as the check states them; 105,000 is the synthesis script's own guard and is named as such
     - README targets table; ``size`` in sign-off
   * - R27
     - The routed floorplan check printed an IR drop of 1.70% and 1.71%, the flow's estimate, beside sign-off's 2.29% and 2.22%, with nothing to tell them apart
     - low
     - each line of the check now names the flow's estimate at the floorplan and its inputs (24 SRAMs at 3.0 mW, cells at input activity 0.20, no clock tree) and says that it is not the signed-off drop; the check fails when the report's line of inputs is missing; the run records quote both figures with their source
     - ``make check_routed`` and ``check_floorplan`` (``ir`` lines)
   * - R28
     - Two 46-bit registers a lane (odd bank, hold) add 1,840 flip-flops with their selects, and the frozen core then holds the netlist at about 63.4% against the 62% it was sized for
     - high
     - accepted: the outline stays as handed off (the SoC's floorplan and fronthaul buses depend on it), so the die cost is unchanged; the starting utilization of the release 1.1 netlist is recorded at the floorplan (63.34% in route-17), the MAC array is sized at 0.80 density instead of 0.70, and placement, routing and timing are judged on the result; halving the reads needs these registers
     - floorplan and routed checks (``make check_floorplan check_routed``); sign-off ``placement``, ``routing``
   * - R29
     - The frozen RTL is reopened for power, which no requirement sets
     - medium
     - the reason is the power goal now in both sign-off configurations (own power at least 10% under release 1.0), which release 1.0 misses (115.4 mW against 111.0 mW); the power breakdown names the causes, and both configurations, the ECO and the hand-off views are rebuilt and signed off
     - ``runs/power_breakdown.rst``; sign-off ``goals`` in both configurations
   * - R30
     - A ``k`` = 1 product uses a coefficient fetched by the address of the cycle before, 7 cycles before its accumulator, against the 6 of requirement 9
     - medium
     - the ``k`` = 1 address equals the ``k`` = 0 address and no line access can reach the steering store while a pass runs, so the held operand is the RAM's content at the ``k`` = 1 address, delivered with the same depth; RTL assertions check the equal addresses and the absence of line access in a pass
     - ``second_bin_same_address`` and ``no_line_access_in_pass`` in the sequencer, in every bench run
   * - R31
     - The new batch schedule depends on when the power unit takes a tag and closes a line, which the plan did not state; it still said a batch's line updates finish within 64 cycles
     - medium
     - the specification gives the tag register's timing and the line's close 6 cycles after the last result; batches of a pair start 7 and 42 cycles after its last antenna, at least 8 cycles after the line before has closed, the closest case being the 16-lane serial pair; the power unit's existing assertions hold no tag during a batch's intake and no batch start on an open line
     - ``no_tag_overrun`` and ``no_batch_overlap`` in the power unit; probe runs at 16 lanes (``make bench_lanes``)
   * - R32
     - The serial pair was written as group 6, which at 16, 17 and 18 lanes is not the last group, so read literally the last pair would stay paired and its bin 63 would leave 35 cycles later
     - low
     - the specification names the last group; the RTL takes the serial pair in the last group at every accepted lane count
     - ``make bench_lanes`` (16 lanes); ``test=workload`` measures 28,904 cycles a symbol at 20 lanes
   * - R33
     - The claim that the stores are read in every other cycle left out the serial pair, which reads in all of its 128 cycles
     - low
     - the specification gives 14,400 reads of each store in a pass of 28,672 cycles and the gates that the serial pair opens in every cycle
     - ``runs/power_recovery.rst``
   * - R34
     - Lanes 8 to 19 keep group 5's odd results in their hold registers through group 6, and nothing in the plan stopped a later emit pulse from sending them again
     - low
     - the hold register has a valid bit, set only when a lane with a beam loads it and cleared by the emit pulse that empties it; no emit pulse follows the serial pair
     - ``test=gates`` (no gate of lanes 8 to 19 pulses in group 6); map compared with the model in every probe and bench run
   * - R35
     - Under the written SDC's driving cells, which see a model's pin as one lumped load where the block has its wire, the early models read hold at the inputs optimistic: every input at SS, up to 6.63 ps (``ahb_hwdata[30]``), 6.92 ps at TT and 6.24 ps at FF, and the late models up to 2.06 ps optimistic in setup behind the outputs; a model that is optimistic in hold leaves a hold miss at the SoC's interface
     - medium
     - ``make handoff`` times the flat block and the raw models under each corner's written SDC with its driving cells, and moves each port's tables, by data edge, by the model's gap plus 0.1 ps, so that no model reads more slack than the block; ``make check_handoff`` holds every edge slack there at SS, TT and FF (none optimistic, pessimism within 2 ps or 1% in hold and 10 ps in setup)
     - ``make check_handoff check_handoff_faults`` (handoff-5; faults ``hold_margin_removed``, ``hold_lowered`` and ``setup_margin_removed`` caught by the ``driven`` line)
   * - R36
     - CI took 47 minutes on a clean clone of release 1.1 against the 30 aimed at
     - medium
     - the steps alone took 13 min 49 s; the 47 minutes came from sharing the machine with the release run, whose whole sign-off and CI's function sign-off each started a process per core. The function groups now run at four cores in a folder of their own, and CI runs its function and implementation steps in two chains side by side, with the threshold configuration's lock, design and bench checks added
     - record CI Time (ci-1 to ci-4: 12 min 6 s to 12 min 46 s with the threshold checks)
   * - R37
     - The bench was not patched with the RTL: on the patched RTL the ``registers`` run reads ``ID`` 0x414F4102 against 0x414F4101, and after writing 0xFFFFFFFF to ``THRESH`` reads 0xFFF against 0xFF
     - high
     - the bench patch expects the new ``ID``, a 12-bit ``THRESH`` and its reset of 64
     - ``test=registers`` of the patched bench
   * - R38
     - The reference model was not updated, so no run checked ``K`` above 0, and release 1.1's search passes every run: with ``P`` = 0xFFFF at beam 77 and delay 40, cells 0x7FFF at delay 20, 0x8000 at 30 and 1 at 5, ``F`` = 0 and ``K`` = 1, the specification gives a first path at delay 30 and release 1.1's logic at delay 5
     - high
     - the model patch takes ``F`` and ``K`` from ``THRESH`` and searches against ``T'``, with hand-worked checks and a comparison with release 1.1's model (equal records at ``K`` = 0 on 300 random maps); the bench gains the peak shift run, ``K`` = 1 to 15 on maps where ``P >> K`` is above, equal to and below ``T``
     - ``make threshold_model_check threshold_model_faults threshold_faults``; the peak shift run
   * - R39
     - The core's applied enable stays 1 through a fabric reset, so it goes on starting UEs with the earlier ``F`` and ``K``: with ``K`` = 3, ``F`` = 72 and six queued one-symbol UEs, a fabric reset of 50,000 cycles sees UEs 0x4001 to 0x4005 start with ``THRESH`` 0x348, and the last record leaves after the release, computed with ``K`` = 3; the specification said only that the UE in progress finishes
     - medium
     - the specification states that the core goes on starting and finishing UEs with its applied configuration during a fabric reset, and that every UE whose symbol 0 starts before the core takes the configuration sent after the release uses the earlier ``F`` and ``K``; the RTL is unchanged, since release 1.1 behaves so at ``K`` = 0
     - the peak shift run's long fabric reset
   * - R40
     - ``STATUS.config_busy`` reads 0 in the access right after a ``THRESH`` write, before the new ``K`` is sent: a write of 0xF40 followed by a ``STATUS`` read returns 0x4 while the core holds 0x540, and the next read returns 0xC
     - low
     - the interface gives the rise of ``config_busy`` at the second ``clk_fabric`` edge after the write's data phase, and software polls from the second access after the write; the ports stay as in release 1.1
     - the peak shift run's write followed by a ``STATUS`` read
   * - R41
     - The reset value of the threshold factor was written as 64 in one document and as a factor of 4 in the other
     - low
     - both write ``THRESH[7:0]`` = 64 for a factor of 4
     - none needed
   * - R42
     - The specification cited the record of the change by its file name, and the record did not exist yet
     - low
     - the specification cites the run record Peak-Relative Threshold ECO by title, and the record is written
     - none needed
   * - R43
     - The threshold ECO's configuration listed no exceptions, while the change adds 44 flip-flops and removes cells, so its frozen placement and clock tree would fail; no make target built its database
     - low
     - the ECO's stages build the database, and its change report writes the exceptions file from the result, each removed cell and added flip-flop by name
     - sign-off ``frozen`` of ``signoff/aoa_threshold_eco.toml``
   * - R44
     - The threshold ECO's held route kept only the default spacing from the clock wires, which it holds as special wiring, so its new wires took the tracks beside the tree. Against the kit ECO at SS, the tree's extracted capacitance rose 155.7 fF, 265 of its 768 nets gained 144.1 fF, and every one of the 12,440 sinks on the 425 leaves that the ECO left unchanged arrived more than 2 ps later, by up to 24.0 ps (``u_power.scaled_low[6]``), which the SoC's clock budget must absorb
     - medium
     - each held clock wire on M4 to M7 gets a routing obstruction on the neighbouring track of each side, as wide as the extra spacing of the tree's rule ``CTS_NDR_0``, so that new wires keep its double spacing; only violations that name a routed net are counted at the router's end; the 18 nets with the rule keep it. ``make clock_change`` (``threshold_clock_change``, ``record_clock_change``) measures the tree's capacitance and each sink's arrival at SS against the start and fails above 2 ps on an unchanged leaf. On thr-eco-6 the capacitance change is +65.2 fF and the largest move on an unchanged leaf 4.88 ps, so the 2 ps bar is still missed on 360 sinks of 13 leaves. On the base with spare cells the threshold ECO routed clock leaves again whole where it resized a flip-flop on them, where new flip-flops joined and left them, and where a leaf crossed a new cell's pin: 45 sinks of 5 leaves moved by up to 3.19 ps on lay-9. Its repairs now hold every flip-flop of the start, a cell resized in place with the same pin shapes keeps its wires, a net that ends the patch with its start pins keeps its wires, and the held route releases a clock net only where a violation names it. On thr-eco-11 every sink on the 443 unchanged leaves stays within 1.78 ps, and the record ECO's (rec-13) within 0.64 ps
     - ``make threshold_clock_change`` (clock-change-1 FAIL on release 1.2, clock-change-3 FAIL on thr-eco-6, clock-change-5 FAIL on thr-eco-8), ``make record_clock_change`` (clock-change-6 FAIL on rec-eco-3), ``make clock_change_faults``, ``make clock_spacing`` (spacing-1 to spacing-3); ``make threshold_clock_change`` PASS on thr-eco-11 (clock-change-13) and ``make record_clock_change`` PASS on rec-13 (clock-change-14)
   * - R45
     - The block had no spare cells, so the threshold change of release 1.2 added, removed and resized cells and changed every base layer, where a production block makes a late change on metal and via masks alone
     - medium
     - release 1.3 puts 103 groups of spare cells into the frozen block (specification, section 8), closes it again and signs it off, and makes the record change of release 1.3 as a metal-only ECO on them
     - sign-off of ``signoff/aoa.toml`` on the base with spares (signoff-28); the record ECO's sign-off with ``base_layers`` frozen (``signoff/aoa_record_eco.toml``, signoff-31)
   * - R46
     - The new leaf buffer of release 1.2 stood at the centre of its 19 flip-flops, 38.7 um from the sibling leaf buffer whose input net it shares, and its input wire raised that net's capacitance from 11.1 to 20.8 fF. At FF the clock path from that net's driver to ``u_peak.ram_valid`` took 4.6 ps longer, and the hold of its scan input from ``u_power.line_address[0]`` fell from +4.75 ps on the start to +2.17 ps in release 1.2, and to +1.09 ps once the spacing of R44 was kept, since the trunk's coupling had delayed the launch as well
     - low
     - the new leaf buffer stood beside its sibling, so that the long wire was the new leaf's own, as the tree's strongest buffer (BUFx16f): the shared net's capacitance change was +0.7 fF and the hold +4.03 ps at FF (thr-eco-6). On the base with spare cells the new flops stood 49 um from it and read 95 ps of clock slew at TT, so a BUFx4 tap buffer now stands beside the sibling and drives the wire to a leaf buffer of the sibling's master at the flops' centre (thr-eco-8), which loads the shared net with one small input pin
     - ``make hold_end`` on the start, release 1.2, thr-eco-5 and thr-eco-6 (hold-end-2 to hold-end-5); ``make threshold_clock_change`` (clock-change-3, clock-change-5); sign-off ``clocks`` and ``slack`` of ``aoa_threshold_eco`` on thr-eco-8 (signoff-30)
   * - R47
     - The spares are added to a block that was signed off and handed off, so legalizing 1,957 new cells moves base cells and every later ECO starts from a different base, and sections 4 and 9 still described the release 1.1 base (63.34% fill, no spares)
     - medium
     - the specification states that release 1.3 freezes the layout anew with the spares, on the same RTL, netlist, pins and outline, and gives the fill with spares (63.68%); the frozen block, the kit ECO and the threshold ECO are signed off again on it, and releases 1.0 to 1.2 build from their own commits
     - whole sign-off of ``aoa``, ``aoa_eco`` and ``aoa_threshold_eco`` on the new base
   * - R48
     - "One such change uses about a quarter of the spares" is false: a threshold-size change needs about 161 spare gates in the peak unit, and the east channel holds 310 gates and 62 flip-flops, so one change takes half of its gates and a third of its flip-flops, and a second one finds 149 gates; the register block and sequencer sit 40 to 60 um above the south band's groups
     - medium
     - the specification gives each region's share and says that a second change of that size in the peak unit draws on the array column's groups; the grid is kept, since a lower density threshold (0.20) put four groups into tiles beside the ingest port registers and broke their clock arrival limit at the clock tree stage
     - open: no change of the threshold's size was tried on the spares; the record ECO uses the east channel's spares
   * - R49
     - Stitching each used flip-flop beside its nearest chain element puts a threshold-size change's 20 ``u_peak`` flip-flops into the one or two chains that pass the east channel, which breaks the routed check's balance of two flip-flops
     - medium
     - the specification spreads used flip-flops over the chains of their clock so that they stay within two of each other, each beside the nearest element of its chain, with shift-mode hold checked on each new link
     - the record ECO's scan check and routed check (chain lengths)
   * - R50
     - The metal-only rule allowed reconnecting only spare and tie cells and the changed registers' and ports' pins, which forbids a control fix that re-drives an existing gate's input
     - medium
     - a metal-only change may reconnect pins of base cells where the change needs it, and never adds, removes, resizes or moves a cell
     - the record ECO's change report (reconnected pins by cell) and sign-off ``frozen`` with ``base_layers``
   * - R51
     - The tile counts did not add up (20 dense tiles and 25 others give 105 groups, not 103), because the dense tile that the east edge cuts holds two groups; and no group stands beside the record pins, which lie along the map RAM column
     - low
     - the specification counts the cut tile's two groups and takes a new record port register from the east channel's groups, where the record slice's registers stand
     - ``spare_cells.rpt`` of the base; the record ECO's port timing at SS
   * - R52
     - The spare flip-flop has only an inverted output, so a used one that must drive a true value takes one of the group's inverters, which the count of repair cells also claimed; and a register without an enable needs a leaf of the ungated tree, not of a clock gate
     - low
     - the specification says both
     - none needed (text only)
   * - R53
     - The reason given for leaving spare flip-flops unmarked read as if a tied clock pin made them tree sinks, and the spares' share in the SLVT and change-count denominators was not stated
     - low
     - the specification gives the tree builder's stop on any do-not-touch flip-flop and counts the spares as instances in both shares
     - the routed check's SLVT share; sign-off ``structure`` and ``constrained`` on the base with spares
   * - R54
     - ``rec_data`` is not 0 right after a core reset: with record A (``K`` = 5) taken at the first edge after ``rst_core_n`` falls and record B (``K`` = 7) waiting in the hold register, the early reset clears ``rec_valid`` at the second edge while the slice still loads B, so ``rec_data[31:28]`` reads 7 until the third edge; the text said 0 from the reset
     - low
     - the specification says that ``rec_data`` is not defined while ``rec_valid`` is low and reads 0 from the third ``clk_core`` edge after the fall until the first record after the reset
     - open: the record shift run checks ``rec_data`` in the first cycle after the release, and no run checks the two cycles after the fall
   * - R55
     - With ``K`` = 9 in force, a four-symbol UE that starts during a fabric reset is aborted when the configuration sent at the release disables the engine, so its record carries 0, where the text said every such UE keeps its ``K`` to its record
     - low
     - the specification excepts aborted UEs, whose records carry 0, after either reset
     - the record shift run's aborted UEs under ``K`` = 15
   * - R56
     - "A cell can exceed ``P >> K`` only when ``P`` is at least 2" is false: with ``P`` = 1 and ``K`` = 1, ``P >> K`` = 0 and a cell of 1 exceeds it
     - low
     - the specification says that ``P >> K`` is above 0 only when ``P`` is at least ``2^K`` and raises ``T'`` only when it exceeds ``T``
     - none needed (text only)
   * - R57
     - "``THRESH[11:8]`` of symbol 0" is ambiguous: with the engine disabled, symbol 0 queued at ``K`` = 3, then ``THRESH`` written with ``K`` = 9 and the engine enabled, the record carries 9
     - low
     - the interface gives ``THRESH[11:8]`` as applied when the UE's symbol 0 starts computing
     - none needed (text only)
   * - R58
     - The spares' area was rounded up (208.8 um2 against 103 groups of 2.0266 um2, 208.7)
     - low
     - corrected
     - none needed (text only)
