=====================================
Pamiers-AOA Interface
=====================================

This document gives everything that can be seen at the ports of
``aoa_top``: the streams, the AHB-Lite register map, the steering window,
the interrupt and the outcome wherever two requests can meet on one
resource. The function behind it is in the Pamiers-AOA Specification.

1. Ports
========

1.1 Clocks and resets
---------------------

The clock and reset ports sit with their interfaces, as the following
table shows.

================ ==== ===== ================================================
Port             Dir  Edge  Description
================ ==== ===== ================================================
``clk_core``     in   west  core clock, 741 ps
``rst_core_n``   in   west  core reset, active low, asynchronous assertion
``clk_fabric``   in   south fabric clock, 2.222 ns, asynchronous to ``clk_core``
``rst_fabric_n`` in   south AHB ``HRESETn``, active low, synchronous to ``clk_fabric``
================ ==== ===== ================================================

1.2 Tap stream
--------------

The tap stream is a valid/ready stream on ``clk_core``. A beat is taken at
a rising edge where ``tap_valid`` and ``tap_ready`` are both high.

================ ==== ===== ================================================
Port             Dir  Width Description
================ ==== ===== ================================================
``tap_valid``    in   1     beat valid
``tap_ready``    out  1     ingest can take a beat
``tap_data``     in   64    header or sample beat
``tap_last``     in   1     last beat of a symbol
================ ==== ===== ================================================

``tap_ready`` does not depend combinationally on ``tap_valid``. It is low
while the core is in reset, for the three ``clk_core`` cycles after every
beat with ``tap_last`` set, in which ingest judges the symbol, while both
tap buffer halves hold symbols that the engine has not yet read, and while
the command queue between ingest and the sequencer is full. The header and sample formats are in section
1.2 of the specification.

1.3 Record stream
-----------------

The record stream is a valid/ready stream on ``clk_core``, east edge.
``rec_valid`` stays high with ``rec_data`` unchanged until the record is
taken, and does not depend on ``rec_ready``.

================ ==== ===== ================================================
Port             Dir  Width Description
================ ==== ===== ================================================
``rec_valid``    out  1     record valid
``rec_ready``    in   1     receiver takes the record
``rec_data``     out  128   measurement record
================ ==== ===== ================================================

The record fields are given in the following table. Offsets are in units of
1/64 bin as two's complement numbers; reserved bits are zero.

========== ==================== ==================================================
Bits       Field                Description
========== ==================== ==================================================
[15:0]     ``ue_id``            UE id from the headers
[16]       ``aborted``          the UE was aborted; ``saturated``, ``first_at_peak`` and fields from [38:32] up are zero
[17]       ``saturated``        a map cell of this UE saturated
[18]       ``first_at_peak``    no bin before the peak passed the threshold
[19]       reserved
[22:20]    ``symbols``          symbols of this UE that reached the map, 0 to 4
[23]       reserved
[27:24]    ``exponent``         exponent of symbol 0 (0 when symbol 0 was not taken)
[31:28]    reserved
[38:32]    ``peak_beam``        ``32 el + az`` of the peak
[39]       reserved
[45:40]    ``peak_delay``       delay bin of the peak
[47:46]    reserved
[53:48]    ``first_delay``      delay bin of the first path
[55:54]    reserved
[63:56]    ``frac_delay``       delay offset of the peak, -32 to 32
[71:64]    ``frac_az``          azimuth offset of the peak, -32 to 32
[79:72]    ``frac_el``          elevation offset of the peak, -32 to 32
[95:80]    ``peak_power``       map cell at the peak
[111:96]   ``noise_floor``      mean of all map cells
[127:112]  ``first_power``      map cell at the first path
========== ==================== ==================================================

1.4 AHB-Lite subordinate
------------------------

The AHB-Lite port is on ``clk_fabric`` at the south edge, with 16-bit
addresses and 32-bit data.

================== ==== ===== ==============================================
Port               Dir  Width Description
================== ==== ===== ==============================================
``ahb_hsel``       in   1     subordinate select
``ahb_haddr``      in   16    byte address
``ahb_htrans``     in   2     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``     in   1     write
``ahb_hsize``      in   3     transfer size; only word (2) is supported
``ahb_hwdata``     in   32    write data, in the data phase
``ahb_hready``     in   1     previous transfer complete
``ahb_hreadyout``  out  1     this subordinate's ready
``ahb_hresp``      out  1     ERROR when high
``ahb_hrdata``     out  32    read data
``irq``            out  1     interrupt, level, active high, ``clk_fabric`` domain
================== ==== ===== ==============================================

A transfer is taken in its address phase when ``ahb_hsel``,
``ahb_hready`` and ``htrans[1]`` are high. Register accesses complete with
zero wait states. IDLE and BUSY transfers get an OKAY response with no
action. An ERROR takes the usual two cycles: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. ERROR is given to a transfer whose size
is not a word, whose address is not word-aligned or lies in no register or
window, to a write to a read-only register, and as listed for the steering
window.

1.5 Scan
--------

The scan ports sit on the north edge. They are used only in the ``shift``
mode and must be held low in functional operation.

================ ==== ===== =======================================================
Port             Dir  Width Description
================ ==== ===== =======================================================
``scan_en``      in   1     shift enable, also the clock gates' test enable
``scan_mode``    in   1     test mode, lets the reset ports reach the logic directly
``scan_in``      in   8     chain inputs; chain 7 is on ``clk_fabric``
``scan_out``     out  8     chain outputs
================ ==== ===== =======================================================

2. Registers
============

The registers are 32 bits wide, in the fabric domain, and reset by
``rst_fabric_n`` only. Unused bits read 0 and ignore writes.

====== ================= ====== ============ ===================================================
Offset Name              Access Reset        Fields
====== ================= ====== ============ ===================================================
0x0000 ``ID``            RO     0x414F4101   block identifier and version
0x0004 ``CTRL``          RW     0            [0] ``enable``
0x0008 ``GAIN``          RW     24           [5:0] power shift ``G``
0x000C ``THRESH``        RW     64           [7:0] threshold factor, 1/16 units
0x0010 ``STATUS``        RO     0            [0] ``core_reset``, [1] ``enabled``, [2] ``idle``, [3] ``config_busy``
0x0014 ``IRQ_STATUS``    W1C    0            [0] ``record``, [1] ``discard``, [2] ``abort``, [3] ``saturated``, [4] ``core_reset``
0x0018 ``IRQ_ENABLE``    RW     0            [4:0] enable of each ``IRQ_STATUS`` bit
0x001C ``RECORDS``       RO     0            [15:0] records taken on the record stream, wrapping
0x0020 ``DISCARDS``      RO     0            [15:0] symbols discarded, wrapping
0x0024 ``ABORTS``        RO     0            [15:0] aborted records taken on the record stream, wrapping
0x4000 steering window   RW     none         512 lines of 8 words, section 3
====== ================= ====== ============ ===================================================

``STATUS.core_reset`` is the fabric's synchronized view of the core reset.
``enabled`` and ``idle`` are the core's applied enable and idle state as of
the last status transfer; they are for software polling and never decide a
steering access. ``config_busy`` is 1 while a configuration transfer is in
flight or waiting. ``IRQ_STATUS.core_reset`` is set at every ``clk_fabric``
edge at which ``STATUS.core_reset`` is 1, so a write that clears it has no
effect while ``STATUS.core_reset`` is 1, and it reads 1 after a power-up in
which the core leaves reset after the fabric. The ``IRQ_STATUS`` bits
``record``, ``discard``, ``abort`` and ``saturated`` are set by status
transfers that carry a nonzero count of that event, where ``abort`` counts
records sent with the ``aborted`` flag and ``saturated`` those sent with
the ``saturated`` flag. A bit that a status transfer sets at the same
``clk_fabric`` edge as a write that clears it stays set. ``irq`` is high
while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, and follows it one
``clk_fabric`` edge later. The edge at which each event is counted, and
what either reset does to the counts, are given in section 2.6 of the
Pamiers-AOA Specification.

Every write to ``CTRL``, ``GAIN`` or ``THRESH``, and the release of either
reset, makes the fabric send all three to the core. A write during a
transfer is sent by a further transfer after it.

3. Steering window
==================

The steering store is seen as 512 lines of eight 32-bit words at 0x4000 to
0x7FFF. Line ``L = haddr[13:5]`` is bank ``L[8:6]`` at address (antenna)
``L[5:0]``, and word ``w = haddr[4:2]`` holds bits ``[32 w + 31 : 32 w]`` of
the line, that is slices ``2w`` and ``2w + 1``.

3.1 Writes
----------

Writes gather in a 256-bit write buffer that records its line and which
words have been written. A write to words 0 to 6 of line ``L`` gets OKAY
at once. If the buffer holds words of another line, they are dropped and
the buffer starts again with line ``L``. A write to word 7 of line ``L``
commits the line when words 0 to 6 of line ``L`` have all been written
since the buffer last started or committed; it then holds
``ahb_hreadyout`` low until the core answers, and gets OKAY if the core
accepted and wrote the line, or ERROR if it refused. A write to word 7
without the other seven words of the same line gets ERROR without a
handshake. After a commit, accepted or refused, or an ERROR on word 7 the
buffer is empty.

3.2 Reads
---------

Reads use a separate 256-bit read buffer, so they never disturb a line
being written. A read of word 0 of line ``L`` fetches the line from the
core: ``ahb_hreadyout`` stays low until the core answers, and the read gets
the word with OKAY if the core accepted, or ERROR if it refused. A read of
words 1 to 7 of line ``L`` returns the word from the read buffer at once
if the buffer holds line ``L`` from an accepted fetch; otherwise it fetches
line ``L`` first, as for word 0.

The read buffer keeps the words of its last accepted fetch. A commit to the
line that it holds leaves them as they are, so words 1 to 7 of that line
return the fetched words until the next accepted fetch. A refused fetch
leaves the buffer as it was, and so does a fetch that the fabric ends with
ERROR because it sees the core reset before it takes the core's answer. A
fabric reset empties the buffer, and so does an accepted fetch that a core
reset ends with ERROR.

3.3 Acceptance
--------------

The core accepts a line write or fetch only while its applied
``CTRL.enable`` is 0 and the engine is idle; otherwise it refuses. While
the fabric sees the core in reset, a commit or fetch gets ERROR at once
without a handshake, and a handshake in flight when the core reset is seen
ends with ERROR. An ERROR on a commit therefore does not prove that the
line was left unwritten, while OKAY proves that it was written. To load
the store, software clears ``CTRL.enable``, waits until ``STATUS`` shows
``enabled`` 0 and ``idle`` 1, and then writes the lines, each with word 7
last.

4. Meeting requests
===================

The table below gives the outcome wherever requests can meet on one
address or resource.

========================================= ==================================================================
Requests that meet                        Outcome
========================================= ==================================================================
steering commit or fetch and engine       decided by the core when it takes the request: accepted only with
enable in flight                          enable 0 applied and the engine idle; the order between the
                                          configuration and steering channels is free
two masters or handlers on the steering   write buffer: a write to another line restarts it, and the
window                                    interrupted line's word 7 gets ERROR; reads never touch it
steering commit and read buffer on one    the commit leaves the read buffer as it is, so words 1 to 7 of the
line                                      line return the words fetched before it until the next accepted fetch
map writes and peak search                never overlap: a UE's symbol 0 waits until the previous peak
                                          search has read the map
record back-pressure and the next UE      the peak unit holds one finished record behind the record slice;
                                          the sequencer does not start a peak search while that holding
                                          register is full, so computation of a next UE continues until then
both tap buffer halves full               ``tap_ready`` is low until the engine has issued the last tap read
                                          of a symbol
AHB access while the core is in reset     registers work normally; steering commits and fetches get ERROR
engine disable during a UE                the symbol in progress finishes, a UE with a symbol not yet started is
                                          aborted with its record, queued symbols stay buffered until the engine
                                          is enabled, and the sequencer then drops those of the aborted UE as
                                          discards (section 1.11 of the Pamiers-AOA Specification)
configuration write during a transfer     sent by a second transfer; the core applies the last one it gets
========================================= ==================================================================
