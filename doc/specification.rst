=====================================
Pamiers-AOA Specification
=====================================

Pamiers-AOA measures uplink angle of arrival and relative time of arrival
from NR positioning SRS. For every UE it beamforms the channel estimate of
64 antennas by 64 delay taps into 128 beams, accumulates beam power over up
to four SRS symbols, finds the joint delay-angle peak and the first path,
and sends one 128-bit measurement record. The block is one flat level,
``aoa_top``, on ASAP7 with 24 SRAMs. The core clock runs at 1.35 GHz and
the AHB-Lite fabric clock at 450 MHz. Port and register details are in the
Pamiers-AOA Interface document.

1. Function
===========

1.1 Data flow
-------------

The data moves west to east through the units below. Each unit is one
module in one file.

=================== ====== ==========================================================
Unit                Domain Function
=================== ====== ==========================================================
``aoa_ingest``      core   header check, beat count, writes to the tap buffer halves
``aoa_tap_path``    core   tap read, bank and sample select, broadcast to the lanes
``aoa_steer_store`` core   8 steering RAMs, line writes and reads for the AHB window
``aoa_coef_path``   core   coefficient bank select and delivery to every lane
``aoa_mac_lane``    core   operand registers, complex multiply, accumulators, shift stage
``aoa_power``       core   squares, exponent scaling, saturating accumulation in the map
``aoa_peak``        core   map scan, noise floor, first path, interpolation
``aoa_seq``         core   symbol and UE sequencing, address generation, stalls
``aoa_record``      core   record assembly and output register slice
``aoa_ahb_regs``    fabric AHB-Lite subordinate, registers, steering line buffers, IRQ
``aoa_cdc``         both   four-phase handshakes, cross-domain reset state
=================== ====== ==========================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``aoa_ram_256x64``, ``aoa_ram_64x256``, ``aoa_clock_gate``, ``aoa_sync``
and ``aoa_reset_sync``.

1.2 Tap symbol
--------------

A symbol is one header beat followed by 1,024 sample beats on the tap
stream. ``tap_last`` is set on the last sample beat and on no other beat.
The header fields are given in the following table.

========= ====================== ===========================================
Bits      Field                  Rule
========= ====================== ===========================================
[15:0]    ``ue_id``              any value
[19:16]   ``exponent``           block exponent, unsigned, 0 to 15
[21:20]   ``index``              symbol index within the UE
[24:22]   ``count``              symbols in the UE, 1 to 4
[55:25]   reserved               must be zero
[63:56]   ``tag``                must be 0xA5
========= ====================== ===========================================

A header is valid when the tag is 0xA5, the reserved bits are zero,
``count`` is 1 to 4 and ``index`` is below ``count``. A symbol is
well-formed when its header is valid and exactly 1,024 sample beats follow,
``tap_last`` marking the last one. A symbol ends at the first beat with
``tap_last`` set; a header beat with ``tap_last`` set ends a symbol with no
samples. The beat after the end of a symbol is always taken as a header.

Sample beat ``b`` (0 to 1,023) carries antenna ``b / 16`` and delay taps
``4 (b mod 16)`` to ``4 (b mod 16) + 3``. Tap ``t`` of the beat sits in bits
``[16 (t mod 4) + 15 : 16 (t mod 4)]`` as ``{im, re}``, each a two's
complement int8.

1.3 Tap buffer
--------------

Eight 256x64 RAMs form two halves of four banks. A half holds one symbol.
Sample beat ``b`` of a symbol is written to bank ``b / 256`` of its half at
address ``b mod 256``, so bank ``a / 16`` holds antennas ``16 (a / 16)`` to
``16 (a / 16) + 15`` and a word holds four consecutive taps of one antenna.
Ingest fills a free half while the engine reads the other. A half is freed
when the engine has issued the last tap address of its symbol, or when
ingest discards the symbol it was filling. A RAM's read data holds until its
next access, and the engine relies on this for the second delay bin of a
pair (section 1.5). Ingest never writes the half that the engine reads.

1.4 Steering store
------------------

Eight 64x256 RAMs hold complex int8 coefficients ``c[beam][antenna]`` for
128 beams and 64 antennas. Beam ``b`` is ``32 el + az`` with azimuth ``az``
0 to 31 and elevation ``el`` 0 to 3. Bank ``k`` holds beams ``16k`` to
``16k + 15`` at address ``antenna``. Within the 256-bit line, beam
``b`` is slice ``b mod 16`` in bits ``[16 s + 15 : 16 s]`` as ``{im, re}``.
The engine reads the banks of its group once for each antenna of a pair
of delay bins (section 1.5). AHB-Lite writes and reads it one line at a
time, and only while the engine is disabled and idle (section 1.11).

1.5 Beamforming
---------------

For every beam ``b`` and delay ``d`` of a symbol the MAC array computes the
complex sum over the antennas

   ``y[b][d] = sum over a of c[b][a] x[a][d]``

with plain complex multiplication (no conjugate; calibration stores the
coefficients ready for use). Each product has a 17-bit real and imaginary
part, and each sum is held exactly in 23-bit two's complement accumulators
(``I`` and ``Q``).

Beams are processed in groups of ``LANES`` = 20, so ``GROUPS`` = 7. The
delay bins are taken in pairs ``(2p, 2p + 1)``, and each lane holds two
accumulator banks, even and odd. For group ``g``, pair ``p`` from 0 to 31,
antenna ``a`` from 0 to 63 and bin ``k`` of the pair from 0 to 1, in that
nesting, the sequencer issues one tap address and one coefficient address
in the same cycle, with no bubble between bins, pairs or groups. Both bins
of a pair lie in the same tap word, and both use the same coefficient, so
the tap and steering RAMs are read only for ``k`` = 0. For ``k`` = 1 the
tap sample is taken from the word that the tap RAM still holds, and each
lane keeps its coefficient operand. This halves the reads of both stores
against one read a cycle. The last pair of a pass (bins 62 and 63 of the
last group, group 6 at 20 lanes) is taken serially instead, bin 62 over
all antennas and then bin 63, with both RAMs read in every cycle and the
even bank used for both bins, so that the pass ends with the batch of bin
63 as soon as with one bin at a time. Each store is therefore read in
14,400 of a pass's 28,672 cycles. Lane
``l`` of group ``g`` holds beam ``b = 20 g + l``, which is slice
``b mod 16`` of steering bank ``b / 16``. Groups 0 to 5 are full and each
spans two adjacent banks, so the steering store reads banks ``20 g / 16``
and the next one at the same antenna address in the same cycle. Group 6
holds beams 120 to 127 on lanes 0 to 7 and reads bank 7 alone. Lanes 8 to
19 have no beam in group 6. The banks of each group are given in the
following table.

===== ========== ============= ============
Group Beams      Banks read    Lanes in use
===== ========== ============= ============
0     0 to 19    0 and 1       0 to 19
1     20 to 39   1 and 2       0 to 19
2     40 to 59   2 and 3       0 to 19
3     60 to 79   3 and 4       0 to 19
4     80 to 99   5 and 6       0 to 19
5     100 to 119 6 and 7       0 to 19
6     120 to 127 7             0 to 7
===== ========== ============= ============

Group 4 starts at beam 80, which is slice 0 of bank 5, so it reads banks 5
and 6. Every group lies within two banks and no bank index above 7 is
formed.

The RTL also accepts ``LANES`` = 16, 17 and 18. In general, with ``L``
lanes and ``GROUPS = ceil(128 / L)``, group ``g`` holds
``n = min(L, 128 - L g)`` beams on lanes 0 to ``n - 1`` and reads banks
``L g / 16`` to ``(L g + n - 1) / 16``, which are one or two banks for the
accepted values. At 16 lanes every group reads one bank, and at 17 and 18
lanes the last group (group 7) holds 9 and 2 beams. Any other value stops
elaboration: below 16 lanes the throughput goal is missed (15 lanes need 9
groups, 36,864 cycles), and at 19 lanes group 5 (beams 95 to 113) spans
three banks.

1.6 MAC pipeline
----------------

Requirement 9 fixes the depth of the coefficient path. The stages are
counted in rising ``clk_core`` edges from the edge that loads the address
registers, as the following table shows.

==== ==============================================================
Edge Stage
==== ==============================================================
0    tap and coefficient address registers loaded by the sequencer
1    tap and steering RAMs take the addresses
2    coefficient bank select and tap sample select land in every lane's operand registers
3    partial products compressed
4    four 16-bit products
5    complex products, 17-bit ``I`` and ``Q``
6    accumulators updated, loop closed in one cycle
==== ==============================================================

Each lane selects its coefficient with a one-hot AND-OR of seven terms
over the eight banks' outputs, one term for each group, and registers the
select per lane. The select depth is therefore the same for every lane and
does not grow with the number of banks that a group spans. In a ``k`` = 0
cycle only the steering banks of the current group and the tap bank of the
current antenna are enabled, and in a ``k`` = 1 cycle of a paired bin no
tap or steering RAM is. The coefficient address of a ``k`` = 1 cycle equals
that of the cycle before, and no line access can reach the steering store
while a pass runs (section 1.11), so the held coefficient is the RAM's
content at that address, delivered with the same six edges from address
to accumulator. RTL assertions in the sequencer check both conditions.

Each stage's enable is a valid bit that travels down the pipeline with the
data, so a lane's multiply and accumulate stages stop only after the last
antenna of its last beam has reached the accumulator. The accumulators
also need the first and last antenna and the bin ``k`` of each product.
These marks run through one delay line in the coefficient path and reach
every lane at edge 4, aligned with the products, so a lane registers them
once and not at every stage. The bin selects the accumulator bank, each
bank behind its own clock gate, so each bank closes its loop in one cycle
and is clocked every other cycle. The coefficient operand registers have their own gate, open only
for ``k`` = 0. A lane with no beam in the current group gets no valid bit,
and its multiply, coefficient and accumulator gates stay closed. The hold
and shift stages have their own enables and are not behind those gates.

When antenna 63 of the odd bin reaches the accumulator, each lane with a
beam moves the even bank's 46-bit ``{I, Q}`` result into its shift stage,
marked valid, and the odd bank's result into its hold register. The banks
restart with the next pair's antenna 0 at the same edges. The sequencer
sends the even bin's batch tag with the last antenna of the pair, and 40
cycles later the odd bin's tag with an emit pulse, which moves each held
result into its lane's shift stage. By then the even batch has left the
chain and the power unit has closed its line. The emit pulse runs from its
own counter and reaches every lane. A lane's hold register has a valid bit,
set when the odd result is loaded, which happens only in a lane with a beam
in the pair's group, and cleared when the emit pulse moves the result into
the shift stage. A lane with no valid hold ignores the pulse, so lanes 8 to
19 send nothing in group 6. In the serial last pair, each bin's result goes
into the shift stage at its last antenna, as with one bin at a time,
nothing is held and no emit pulse follows. The shift stages form a chain along the lanes
towards the power unit, which takes one result a cycle, lane 0 first. A
batch is one group at one delay bin, 448 batches a symbol. A batch of group
0 to 5 holds 20 results and leaves in 20 cycles. The batches of a pair
start 7 and 42 cycles after its last antenna, and the next pair's first
batch follows 128 cycles after the first. Each batch starts at least 8
cycles after the power unit has closed the line of the one before, the
closest case being a 16-lane design's serial pair. In group 6 the
multiply and accumulate stages of lanes 8 to 19 are gated off and their
results are not valid, but their shift stages keep running, so group 5's
results for delay bins 62 and 63 on those lanes (beams 108 to 119) leave
the chain before group 6's first results arrive.
The power unit takes only valid results, so the idle lanes never reach the
map, the saturated flag or a counter.

1.7 Power and map
-----------------

The power unit converts each result to a 16-bit map cell. With ``e`` the
symbol's exponent, ``e0`` the exponent of symbol 0 of the UE and ``G`` the
``GAIN`` register's shift (latched at the UE's first symbol), it computes

- ``p = I^2 + Q^2``, exact, 46 bits unsigned;
- ``s = 2 (e - e0) - G``;
- ``v = p << s`` when ``s >= 0``, else ``v = (p + 2^(-s-1)) >> -s``
  (round half up);
- ``v`` saturated to 0xFFFF.

Symbol index 0 writes ``v`` into the map cell. Later symbols write
``min(cell + v, 0xFFFF)``. A saturation in either step sets the UE's
saturated flag. A UE of ``count`` symbols therefore holds, after its last
symbol, the saturating sum of its symbols' scaled powers.

The map has 128 beams by 64 delay bins in eight 64x256 RAMs. Bank ``k``
holds beams ``16k`` to ``16k + 15``, the address is the delay bin and the
slice is ``beam mod 16``. The sequencer passes the group number with every
batch, and the batch's length and map lines follow from it. The power unit
takes a symbol's exponent shift and its init flag (index 0) when the
symbol's compute starts and applies them from that symbol's first batch,
counting batches, so the last batches of one symbol, which drain while the
next symbol's compute has begun, keep their own symbol's settings.
Saturation reported by batches of a UE that has already been closed is not
counted in a later UE's flag. A result of exactly 0xFFFF after scaling or
addition is not a saturation; only a value above 0xFFFF that is clipped
is. A batch of
group 0 to 5 and delay ``d`` updates line ``d`` of bank ``20 g / 16`` and
line ``d`` of the next bank. A batch of group 6 updates line ``d`` of bank
7 alone. Each line is read, the group's slices are replaced (symbol 0) or
added to (later symbols), and the whole line is written back, so that the
slices of a neighbouring group that shares the bank are kept. The power
unit takes a batch tag at the edge after the sequencer sends it and keeps
it in one register, which is written only between batches. It opens a
line at the first result of a batch and writes it back and closes it 6
cycles after the last result, so a batch of 20 results holds the line for
26 cycles. The fakeram macros have no write mask, so no partial write is
used.

1.8 Peak search
---------------

After the last symbol of a UE has been written to the map, the peak unit
reads the whole map (512 line reads) and determines the following values.

- The peak: the largest cell ``P`` at beam ``bp`` and delay ``dp``. Ties go
  to the lower beam, then to the lower delay.
- The noise floor ``N``: the sum of all 8,192 cells shifted right by 13
  (the mean, rounded down).
- The threshold ``T = min((N x THRESH) >> 4, 0xFFFF)`` with ``THRESH`` the
  8-bit register latched at the UE's first symbol.

The first path ``df`` is the lowest delay bin below ``dp`` on beam ``bp``
whose cell is strictly greater than ``T``. When no such bin exists,
``df = dp`` and the record's ``first_at_peak`` flag is set. The peak unit
finds it by reading bins ``dp - 1`` down to 0 of beam ``bp`` (at most 63
reads).

Interpolation refines the peak cell ``(bp, dp)`` in three directions with a
parabola through the peak and its two neighbours ``L`` (lower index) and
``R`` (higher index):

============ ======================================== ===========================
Direction    Neighbours                               Offset is 0 when
============ ======================================== ===========================
delay        ``(bp, dp - 1)`` and ``(bp, dp + 1)``    ``dp`` is 0 or 63
azimuth      ``(bp - 1, dp)`` and ``(bp + 1, dp)``    ``az`` is 0 or 31
elevation    ``(bp - 32, dp)`` and ``(bp + 32, dp)``  ``el`` is 0 or 3
============ ======================================== ===========================

With ``D = 2P - L - R``, the offset in 1/64 of a bin is
``trunc(32 (R - L) / D)``, rounded toward zero. It is 0 when ``D`` is 0 and
when ``P`` is 0xFFFF (saturated peak). Because ``P`` is the largest cell,
``|R - L| <= D`` and the offset lies in -32 to +32. Interpolation never
wraps to another beam row or delay. The fractional delay always refines the
peak bin ``dp``, never the first path, which is reported as a whole bin.

1.9 Record
----------

Every UE sends exactly one 128-bit record, in UE order, on the record
stream. The fields are listed in the Pamiers-AOA Interface document. A UE
that was aborted sends a record with ``aborted`` set, its ``ue_id``, the
number of its symbols that reached the map and, when its symbol 0 was
taken, its exponent. All other fields of an aborted record are zero.

1.10 Symbol and UE sequencing
-----------------------------

Symbols are judged in arrival order. A UE is open from its well-formed
symbol 0 until its symbol ``count - 1`` is taken or it is aborted. The rules
are the following.

1. While a UE is open, the next symbol must be well-formed and carry the
   same ``ue_id`` and ``count`` and the next ``index``. Such a symbol is
   taken. Any other symbol aborts the open UE, which sends an aborted
   record, and is then judged by rule 2.
2. While no UE is open, a symbol with a valid header and index 0 opens a
   new UE. If that symbol is not well-formed, it is not taken, and the new
   UE is aborted at once and sends an aborted record. Every other symbol is
   discarded without a record.
3. Every symbol that is not taken is discarded, counted and flagged
   (``symbol_discarded``).

So one lost or damaged symbol costs one record at most, and a later UE
with a good symbol 0 is measured normally. After a core reset no UE is
open, so a partial symbol that was in flight is read as a malformed symbol
and dropped without a record.

The sequencer takes the queued symbols in order. For a UE of ``count``
symbols it runs ``count`` compute passes of ``GROUPS x 4,096`` cycles with no
bubble between them, waits for the power unit to drain, runs the peak
search and hands the record to the record unit. The next UE's symbol 0 does
not start until the peak search has finished reading the map, because it
overwrites the map. A UE aborted after some of its symbols were computed
sends its aborted record without a peak search.

1.11 Engine enable and steering access
--------------------------------------

The engine runs while ``CTRL.enable`` is 1 in the core's applied
configuration. Setting it takes effect when the core is idle. Clearing it
takes effect at the next symbol boundary: the symbol in progress finishes,
and if its UE has a symbol that has not started, the UE is aborted with its
record, even when ingest has taken its last symbol. A set applied before
that boundary cancels the clear, and the UE goes on. Symbols that ingest
has queued, and later UEs, stay in the tap buffer until the engine is
enabled again. The aborted UE is closed. Its symbols that ingest has
queued are dropped without a record when the sequencer reaches them after
the engine is enabled again, and each is counted as a discard then. Any
later symbol of the UE is discarded by rule 2 of section 1.10. ``GAIN``
and ``THRESH`` are applied at UE boundaries.

The core is idle when the sequencer is not computing, draining,
searching or holding a UE whose peak search or aborted record waits for
the peak unit. Queued symbols in the tap buffer do not count. A steering line
write or read is decided in the core, never from a fabric status copy: it
is accepted only while the applied enable is 0 and the core is idle, and
refused otherwise. A refusal gives an ERROR response.

1.12 Throughput
---------------

A symbol takes ``GROUPS x 4,096`` = 28,672 cycles of compute. A UE adds
the end of its last symbol (the last batch leaves the power unit about 20
cycles after the last address) and a peak search of at most 512 + 63 + 6
reads plus three serial divisions, under 700 cycles (591 in the workload
run). For UEs of one symbol that is about 29,300 cycles from one symbol's
start to the next, and less for UEs of more symbols, which share one peak
search. The workload run measures 28,904 cycles a symbol. The
specification's goal is at most 34,000 core cycles a symbol in a sustained
workload, provided the estimator delivers a symbol within each compute
pass (1,025 beats) and the record stream is not held off.

2. Clocks and resets
====================

2.1 Clocks
----------

The following table gives the two clocks. They are asynchronous to each
other.

============== ========== ================ =================================
Clock          Period     Scan shift       Registers
============== ========== ================ =================================
``clk_core``   741 ps     10 ns            all units but ``aoa_ahb_regs``
``clk_fabric`` 2.222 ns   10 ns            ``aoa_ahb_regs``, fabric side of ``aoa_cdc``
============== ========== ================ =================================

All flip-flops but those of the reset synchronizers have synchronous
resets, because no ASAP7 scan flip-flop has an asynchronous one.

2.2 Core reset
--------------

``rst_core_n`` is asynchronous. ``aoa_reset_sync`` captures it in two
flip-flops with asynchronous clear and follows them with two ordinary
``clk_core`` flip-flops. Only the output of the last one resets core logic
and forces the port handshakes and RAM enables, so all of them change on
one clock edge and no clock gate or RAM sees a change inside its setup
window. The assertion therefore takes effect at the second rising
``clk_core`` edge after ``rst_core_n`` falls, and the release at the fourth
edge after it rises. In ``scan_mode`` ``rst_core_n`` also drives the
reset directly, beside the synchronized reset, whose last two flip-flops are
then loaded by the scan chains. The two are joined by an OR, and not by a
multiplexer, so that with ``scan_mode`` low no gate joins ``rst_core_n`` to
the logic.

From the edge at which the reset takes effect until it is released,
``tap_ready`` and ``rec_valid`` are low, so no transfer is taken while the
logic behind the port is in reset. A beat may still be taken at the first
two edges after ``rst_core_n`` falls, by logic that is still running; the
reset then discards it with the rest of its symbol. During reset every
register clock gate is open, so that every flip-flop takes its reset, and
every RAM enable is low.

A core reset clears the tap buffer, the open UE, the queued symbols, the
map state and the record slice. The map's contents are left as they are
and are undefined for the next UE, whose symbol 0 writes every cell. The steering store is not cleared. The
configuration returns to its reset values (engine disabled) until the
fabric sends the registers again.

2.3 Fabric reset
----------------

``rst_fabric_n`` is the AHB ``HRESETn``, asserted and released
synchronously to ``clk_fabric``. It is used directly as the synchronous
reset of the fabric domain, so a transfer in the first cycle after its
release is taken normally. The domain is in reset from the first rising
``clk_fabric`` edge that samples ``rst_fabric_n`` low until the first
rising edge that samples it high, at which it leaves reset. A low pulse
that no rising edge samples is not a reset and changes nothing in either
domain. ``ahb_hreadyout`` is high during reset.

2.4 One domain in reset
-----------------------

Each domain learns the other's reset through its own ``aoa_reset_sync``
(asynchronous capture, then two flip-flops of the receiving clock). The
handshake and bus logic use only that output. The core's synchronizer
takes the fabric reset from a ``clk_fabric`` flip-flop that samples
``rst_fabric_n``, so the core sees a fabric reset only when the fabric
domain takes one (section 2.3). The assertion therefore takes effect in
the core at the second rising ``clk_core`` edge after the first rising
``clk_fabric`` edge that samples ``rst_fabric_n`` low, and the release at
the fourth rising ``clk_core`` edge after the first rising ``clk_fabric``
edge that samples it high. In ``scan_mode`` the flip-flop's output is
held inactive at the core's synchronizer, so that no shifting register
clears its capture stages, and the core's view of the fabric reset comes
from the synchronizer's scanned flip-flops alone. The behaviour is given
in the following table.

====================== ======================================================
Case                   Behaviour
====================== ======================================================
core in reset          fabric registers keep working; steering accesses get ERROR without a handshake; ``STATUS.core_reset`` reads 1
fabric in reset        the core keeps its applied configuration and finishes the UE in progress; status events are not reported
either reset released  the fabric sends the whole configuration again, and the core applies it as in section 1.11
====================== ======================================================

A fabric reset returns the registers to their reset values, so the
configuration sent after it disables the engine at the next symbol
boundary. A UE whose last symbol has not started by then is aborted with
its record, as in section 1.11.

2.5 Clock domain crossings
--------------------------

Three four-phase request and acknowledge handshakes cross between the
domains. Request and acknowledge each pass a two-flop ``aoa_sync``, and
the data is held by the sender from the request until the acknowledge, so
it is taken by a qualified enable. Both sides return to idle while either
domain is in reset, and a sender raises a new request only after it has
seen the acknowledge of the previous one fall.

======================= ============ =========================================
Channel                 Direction    Data
======================= ============ =========================================
configuration           fabric→core  enable, gain shift, threshold (15 bits)
steering line           fabric→core  operation, line address, 256-bit line
steering answer         core→fabric  accept, 256-bit line (on the acknowledge)
status                  core→fabric  enabled, idle, four 8-bit event counts
======================= ============ =========================================

The steering answer travels with the acknowledge of the steering line
request and is held until the request falls. A status transfer carries the
events counted since the previous one; the fabric adds them to its
counters and sets the matching interrupt status bits.

2.6 Event counts
----------------

The fabric counts records, discarded symbols, aborted records and
saturated records (``RECORDS``, ``DISCARDS``, ``ABORTS`` and
``IRQ_STATUS.saturated``). Each event belongs to one rising ``clk_core``
edge, as the following table shows.

=========== ==================================================================
Event       Edge
=========== ==================================================================
record      the transfer of the record, with ``rec_valid`` and ``rec_ready`` high
saturated   the transfer of a record that has ``saturated`` set
discard     the edge that takes the last beat of the discarded symbol, or the edge at
            which the sequencer drops a queued symbol of a UE aborted by a disable
            (section 1.11)
abort       the transfer of a record that has ``aborted`` set
=========== ==================================================================

Ingest passes discards to the count one a cycle, so when a symbol that it
discards and one that the sequencer drops reach it together, one of them
is counted as an event of a later edge.

A record that is presented and never taken is not counted, nor is its
abort or saturation, so a core reset before the transfer drops an abort
with its record. The core sends its counts by status transfers, and a
register shows an event within 40 ``clk_fabric`` cycles while neither
domain is in reset.

The core holds each event's count until a status transfer carries it to
the fabric. A core reset drops the counts that no completed transfer has
carried, because the handshake returns to idle on both sides (section
2.5). An event at least 40 ``clk_fabric`` cycles before ``rst_core_n``
falls is therefore counted. Closer to the fall, a count is carried only
when its status request is raised at a ``clk_core`` edge before the one at
which the core reset takes effect (section 2.2) and a rising
``clk_fabric`` edge falls between those two edges. The fabric then takes
the transfer before it sees the core reset. With no transfer in flight,
the request is raised at the edge after the event that the following
table gives. An event at one of the last edges before the fall that the
table names is never counted, because its request comes too late even
then.

============================= =================== =========================
Event                         Request raised      Never counted
============================= =================== =========================
record, saturated, abort      second edge after   at the last edge
symbol dropped by sequencer   third edge after    at the last two edges
symbol discarded by ingest    fourth edge after   at the last three edges
============================= =================== =========================

A transfer in flight holds the request back until its handshake has
ended. An event between the edges of the table and 40 ``clk_fabric``
cycles before the fall may therefore be counted or not, depending on the
``clk_fabric`` phase and on the transfer in flight. With no transfer in
flight, a record taken at the second or the third edge before the fall is
counted at part of the ``clk_fabric`` phases, and so is a symbol that
ingest discards at the fourth or the fifth (run core-count-1). A symbol
whose last beat is taken at one of the two edges after ``rst_core_n``
falls is lost with the reset and not counted, and so is a record that the
reset clears from the record slice. Software that needs exact counts
across a core reset reads the counters before it asserts the reset and
waits 40 ``clk_fabric`` cycles after the last event.

A fabric reset clears the counters, and the core drops the counts that
it holds while it sees the reset. The core sees the release at the fourth
rising ``clk_core`` edge after the ``clk_fabric`` edge at which the fabric
domain leaves reset (section 2.4). A symbol that ingest discards is
counted from the second ``clk_core`` edge after that ``clk_fabric`` edge,
two edges before the core sees the release, because ingest judges a
symbol two edges after its last beat. A symbol that the sequencer drops
is counted from the third, because the drop reaches the count one edge
later than a record does. Every other event is counted from the edge at
which the core sees the release. An event at an earlier edge is not
counted.

3. Scan and clock gating
========================

The block is full scan in mode ``shift`` (``scan_mode`` = 1,
``scan_en`` = 1, both clocks at 10 ns). Seven chains run on ``clk_core``
and one on ``clk_fabric`` (chain 7), none mixing domains and none ending on
a synchronizer's first stage. Flip-flops are swapped to scan flip-flops
after the floorplan and stitched by location after the first global
placement. The RTL carries the scan ports, with ``scan_out`` tied low
until stitching. The reset synchronizers' asynchronous stages are not
scanned.

Clock gates are ICG cells behind ``aoa_clock_gate``, one per lane, per unit
and per pipeline enable, with their test enable on ``scan_en``. Every
register clock gate is forced open while its domain is in reset. Each SRAM
clock is gated by the RAM's own enable inside its wrapper, because a free
running fakeram clock pin costs about 3.6 mW.

Outside reset a gate is open only while its unit has work. With the engine
idle, no beat offered, no record waiting and no AHB transfer, no gate
pulses, SRAM clocks included. While a symbol is computed the sequencer, the
tap and coefficient paths, the lanes with a beam in the group and the power
unit run, and the peak unit, the record unit, ingest, the steering store and
the AHB registers stop unless a beat, a record or a transfer of their own
is under way. A lane's shift gate is open only while results pass, never
between batches, and a lane without a beam in the group keeps its multiply,
coefficient and accumulator gates closed. Each lane has six gates: the
multiply pipeline, the coefficient operands (open in every other cycle),
the even and the odd accumulator bank (each open in every other cycle), the
hold register (open at the two edges that load and empty it) and the shift
stage. A group reads only its own steering banks and updates only its own
map banks, and the tap and steering RAM clocks pulse in every other compute
cycle, except in the serial last pair of a pass, which reads in every cycle
and clocks the coefficient gate and the even bank in every cycle and the
odd bank in none.

4. Floorplan
============

The outline is a rectangle 1.2 wide by 1 high. It is sized so that cells
and macros fill 62% of the core at the synthesis with the final ``LANES``,
and it is frozen at RTL freeze. The macros take 30,515.5 um2
(8 x 16.72 x 42.0 plus 16 x 33.25 x 46.8).

The frozen outline, from the synthesis of the 20-lane RTL (63,130 cells,
7,361.8 um2 of cells by their LEF size), is given in the following table.
The core is inset 2.16 um on every side, its height is a whole number of
rows (0.270 um) and its width a whole number of sites (0.054 um).

======================== ====================
Figure                   Value
======================== ====================
die width                275.400 um
die height               229.500 um
die_area_um2             63,204.3
core                     271.080 x 225.180 um
core area                61,041.8 um2
utilization at floorplan 62.05%
======================== ====================

The constraints' transition limit, added after the freeze, makes synthesis
buffer a few long nets, and the netlist of the same RTL (63,420 cells)
fills the frozen core to 62.07%. The power recovery of release 1.1 adds
two accumulator banks and a hold register to every lane, and its netlist
(67,779 logic cells, 8,149.4 um2) fills the same core to 63.34%. The
outline is kept as handed off, so the MAC array's zone is sized at 0.80
density instead of 0.70, and the power and peak units' at 0.60 instead of
the pin strip density of 50%. Scan flip-flops, taps, clock buffers and
repair add to the utilization after the floorplan, and so do the spare
cells of section 8 (214.8 um2). The netlist of the frozen block, with the
core's view of the fabric reset of section 2.4 (67,685 logic cells), fills
the core to 63.34% as well, and 63.69% with the spare cells.

The zones follow the data flow from west to east, as the following table
shows.

================== ================================================================ ==============================================
Zone, west to east Contents                                                         Reason
================== ================================================================ ==============================================
west edge          tap input slice, 8 tap RAMs in two columns, ingest, tap select   taps enter on the west
centre             4 steering RAMs, the MAC array of 20 lanes, 4 steering RAMs      two banks' words reach every lane in one cycle
east edge          8 power-map RAMs in two columns, the power and peak units in     the power unit's double line reaches both
                   the channel between them, the record slice                       columns' pins without crossing a column
south edge         AHB registers, line buffers, CDC                                 AHB and ``irq`` on the south
================== ================================================================ ==============================================

Every channel and pin strip beside a macro pin edge is as wide as the
pins on that edge need to turn onto a vertical track: the pin count over
the vertical tracks per micron left after the supply straps and the
router's reserve, with M7 not counted under the keep-out. A steering RAM
brings 521 signal pins out of one edge, which needs 9.9 um beside the west
column and 12.5 um beside the east column, under the keep-out.

Macros are placed in orientation R0 or MY, with their pin edges facing the
logic they serve, on the manufacturing grid. A routing blockage on M7 covers
the middle third of the die width over its full height for the SoC's
fronthaul buses. Signals use M1 to M7 and power M8 and M9.

5. Power grid
=============

M1 and M2 carry the rails. M5 (vertical) and M6 (horizontal) straps connect
the rails and the SRAMs' M4 supply pins. M8 and M9 form the block's mesh,
with the supply pins on M9. Stacks from M6 to M8 through M7 stand only
outside the reserved third. Only M6 (and M4 where needed) carries current
into the reserved third from both sides, so the M6 straps under it are
about three times the stock width. The static drop must stay within 3% per
rail at the typical corner, with 3 mW for each tap and steering SRAM and
the power-map SRAMs taken at the steering macro's 3 mW.

6. Timing
=========

6.1 Corners and margins
-----------------------

Timing is signed off at SS 0.63 V 100 C (setup), FF (hold) and TT, with 5%
on-chip variation on cells and nets, early and late. The fakeram views are
typical only and are derated by 10% (clock to output 218 ps becomes
240 ps; setup and hold 50 ps become 55 ps). Setup uncertainty is 22 ps on
``clk_core`` and 60 ps on ``clk_fabric``; hold uncertainty is 8 ps.

6.2 Budgets
-----------

The main budgets at SS follow from the period, the uncertainty and the
derated RAM views.

=================================== ======================================= ========
Path                                Derivation                              Budget
=================================== ======================================= ========
steering RAM to lane operand        741 - 22 - 240 - 20 (flip-flop setup)    459 ps
tap RAM to lane operand             741 - 22 - 240 - 20                      459 ps
power-map RAM to peak register      741 - 22 - 240 - 20 (with bank select)   459 ps
tap input to first register         741 - 300 - 22                           419 ps
last register to record output      741 - 370 - 22                           349 ps
AHB input and output                2,222 - 1,000 - 60                       1,162 ps
=================================== ======================================= ========

The RAMs' clock pins are driven earlier than the
register tree's mean arrival by a designed amount, which lends time to the
read paths and removes most hold buffering at the RAM data inputs.

6.3 Crossings
-------------

Paths between the clocks are bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, never by clock
groups. The bound is one ``clk_core`` period, so that a held data word is
stable at the receiver well before its synchronized request.

7. Vt and kit update
====================

LVT is the base flavour. SLVT is used where timing needs it and stays at or
under 32% of instances. The frozen design uses the installed kit. After
sign-off the kit update bans every SLVT cell below x1 drive and every
AOI333 and OAI333, and raises wire capacitance 12% on M1 to M3 and 8% on M4
to M7. The ECO replaces every banned instance and repairs timing with under
5% of the other instances changed. An SLVT cell below x1 takes its LVT twin,
which has the same footprint, and an AOI333 or OAI333 becomes an AO333 or
OA333 with an inverter. The ports, pins, outline, clock tree and logic stay
as frozen, and every cell that the ECO does not replace or resize keeps its
place. The hand-off views of the block are made from the ECO's database on
the updated kit.

8. ECO provision
================

The frozen block carries spare cells, so that a late change of function
can be made on the metal and via masks alone. The cells stand in groups
with their inputs tied low and their outputs open. Every master is LVT and
none is an AOI333 or OAI333, so the kit update of section 7 bars none of
them.

8.1 Changes to provide for
--------------------------

The changes this block is likely to take after freeze are a register field
added or widened, a record field filled from a value that the engine
already holds, and a fix in a control path. The threshold change of
release 1.2 was of the first kind and is the evidence at hand. It added 44
flip-flops and 192 gates, as the following table shows.

============== ========== ========================================================
Unit           Flip-flops Function
============== ========== ========================================================
``u_ahb_regs`` 4          register field on ``clk_fabric``, read mux
``u_cdc``      8          held copy on ``clk_fabric``, applied copy on ``clk_core``
``u_seq``      12         request, job and UE copies of the field
``u_peak``     20         UE copy and the 16-bit peak floor
============== ========== ========================================================

Its gates were mostly two-level selects and enables: OAI22 (56), INV (31),
NOR2 (17), AO32 (16), AOI22 (9) and AOI21 (7) made up 71% of them. The
gates split by unit as 124 in ``u_peak``, 26 in ``u_ahb_regs``, 22 in
``u_seq``, 16 in ``u_cdc`` and 4 at the top. Such a change touches the
register block and crossings by the south edge, the sequencer, the peak
unit and the record's output registers by the east edge, where a new port
register must meet the port-register budget of section 6.2 and the 370 ps
output delay.

8.2 Group
---------

Each group holds the cells of the following table, 19 cells and
2.03 um2.

================== ===== ==========================================================
Master             Count Use
================== ===== ==========================================================
``SDFHx1``         2     a new register bit, stitched into a scan chain when used
``NAND2xp5``       1     two-input logic
``NOR2xp33``       1     two-input logic
``AND2x2``         1     enable with drive for a short fan-out
``OR2x2``          1     enable with drive for a short fan-out
``AOI21xp5``       1     select and enable terms
``OAI21xp5``       1     select and enable terms
``AOI22xp5``       1     two-way select
``OAI22xp5``       1     two-way select
``AO22x1``         1     two-way select with a true output
``XOR2xp5``        1     compare and count
``INVx1``          1     polarity, repair
``INVx3``          1     polarity, repair of a long net
``BUFx2``          1     repair
``BUFx4``          1     repair of a long net or a port
``TIELOx1``        2     ties the group's inputs, half each
``TIEHIx1``        1     a constant 1 for a changed value
================== ===== ==========================================================

All masters are ``_ASAP7_75t_L``. A cell that the mix lacks, such as the
threshold change's AO32, maps onto two or three of these, so a change of
the threshold's size needs about 250 spare gates. The flip-flops are the
design's own scan flip-flop, so a used one can join a scan chain.

8.3 Count and placement
-----------------------

The groups are placed after global placement, on a grid of 21.6 um tiles
(80 rows) over the core. A tile whose rows cover less than half of it lies
under macros and gets no group. A tile gets one group at its centre, or
four on the half-pitch grid where at least 30% of its placed cells belong
to ``u_seq``, ``u_ahb_regs``, ``u_cdc``, ``u_peak`` or ``u_record``, or
where an AHB or record port's pin lies on the core edge beside it. Each
group's cells are set side by side in the row nearest the group's point,
and detailed placement legalizes them with the rest. Gates, buffers,
inverters and tie cells are marked do-not-touch, so that repair neither
removes nor resizes them, and their tie nets are not buffered. The spare
flip-flops are not marked, because the clock tree builder stops on any
do-not-touch flip-flop, even one whose clock pin is tied. No step of this
flow removes an unloaded flip-flop.

The grid gives 106 groups in 45 tiles, 21 of them dense, on the frozen
block of run lay-9. By region they stand as the following table shows.

======================================================= ====== ========== ============
Region                                                  Groups Flip-flops Spare gates
======================================================= ====== ========== ============
south band, along the AHB ports                         47     94         470
MAC array column, register block, crossings, sequencer  29     58         290
east channel, peak unit, record registers               28     56         280
west channel                                            2      4          20
total                                                   106    212        1,060
======================================================= ====== ========== ============

A dense tile that the core's east edge cuts holds two groups, so the 21
dense tiles hold 82 groups and the 24 others one each. The 212 flip-flops
and 1,060 gates (besides 424 buffers and inverters and 318 tie cells) are
about four times the threshold change. Each unit of section 8.1 draws on
the region where its cells are placed. The peak unit stands in the east
channel, so such a change takes 20 of its 56 flip-flops, about a third,
and about 160 of its 280 gates, more than half. A second change of that
size in the peak unit therefore draws on the array column's groups as
well. The register block, the crossings and most of the sequencer sit in
the array column's lower tiles, about 20 to 105 um above the south band,
and the three dense tiles there hold 12 groups. Their share of the change
is 24 of the column's 58 flip-flops, about two fifths, and about 80 of its
290 gates, under a third. The south band holds almost none of these units'
cells, so its 94 flip-flops and 470 gates are left for changes at the AHB
ports. A new record port register is taken from the east channel's groups,
where the record slice's own registers stand. The 2,014 cells take
214.8 um2, 0.35% of the core. They count as instances in the SLVT share of
section 7 and in the kit ECO's share of changed instances.

8.4 Spare flip-flops and scan
-----------------------------

Spare flip-flops stand outside the scan chains, with their clock, data,
scan enable and scan input tied low. A used one is stitched into a chain
of its clock by metal, between a chain neighbour and that neighbour's next
element, and its clock pin joins a leaf net of the clock gate that it
needs, or of the ungated tree for a register without an enable. A spare
flip-flop in a chain in the base would need a clock from the tree, which
would add 212 sinks and their clock power to the base, and a used one
would then leave the chain's order and the tree's balance to the change
anyway. Used flip-flops are spread over the chains of their clock so that
the chains stay within two flip-flops of each other, each inserted beside
the nearest element of its chain, and hold in shift mode is checked on
each new link. The flip-flop has only an inverted output, so a used one
that must drive a true value takes one of the group's inverters.

8.5 Metal-only change
---------------------

A change made with the spares keeps every cell of the base where it is,
fill included, and neither adds, removes nor resizes a cell. It reconnects
the pins of spare and tie cells, and the pins of base cells where the
change needs it, such as the data input of a changed register or the
input of a gate whose driver changes. Its wires are routed on M1 to M7 outside the
M7 keep-out, on as few layers as it allows, with every other wire held and
the clock nets' spacing rule kept. Its timing is repaired, if needed, only
with spare buffers and inverters and by routing.

9. RTL freeze
=============

Release 1.3 freezes the layout anew with the spare cells of section 8.
Its RTL is release 1.1's with the core's view of the fabric reset taken
from a ``clk_fabric`` register (section 2.4) and the MAC depth assertion
made safe across a short core reset. Its ports, pins, pin order and
outline are unchanged, but every cell is placed and routed again, so the
frozen block, the kit ECO, the threshold ECO and the record ECO are each
signed off again on the new base. Releases 1.0 to 1.2 build from their own
commits.

The RTL was first frozen at ``LANES`` = 16 with the reset synchronizer's
OR form of the scan reset (section 2). Its synthesis counted 42,272 cells
in the trial and 53,049 in the frozen netlist, far under the planned
size, so ``LANES`` was raised to 20, the accepted value nearest that size
(section 1.5). The RTL is frozen again at 20 lanes, and the outline of
section 4 is derived anew from its synthesis, because the 16-lane core
would hold the 20-lane netlist at about 63.9% and not at 62%. The
corrected planned size is the measured 63,130 synthesized cells. A later
change to ``rtl/`` needs a reason from a sign-off report, the design
review table or a failing test, and is recorded with that reason in
runs/. Release 1.1 changed the RTL for the power goal that both sign-off
configurations now carry, which release 1.0 missed, with the causes that
the power breakdown ranks (``runs/power_breakdown.rst``). Its changes and
their gains are recorded in ``runs/power_recovery.rst``.
