================================
Event Counts Cut by a Core Reset
================================

The core holds each event's count until a status transfer carries it to
the fabric, and a core reset drops the counts that no transfer has
carried. The specification stated that an event at one of the three
``clk_core`` edges before ``rst_core_n`` falls is never counted, for a
record and for a discarded symbol alike. Read against the status
handshake, a record at the second or third edge could still reach a
transfer that the fabric takes before it sees the core reset. Run
core-count-1 measured it on commit f1fd582, whose RTL is that of
commit 88baeae.

1. Run
======

``make core_reset_counts`` builds a directed bench of its own top
(``tests/cases/core_reset_counts.sv``) with the testbench's interface,
package and environment, whose AHB manager reads the counters. The bench
places one event at edge ``-k`` (``k`` = 1 to 8, edge -1 being the last
rising ``clk_core`` edge before the fall), lets ``rst_core_n`` fall 111,
370 or 630 ps after edge -1, holds the reset for ten cycles and reads
``RECORDS``, ``DISCARDS`` and ``ABORTS`` 60 ``clk_fabric`` cycles after
the core is up again. Before each event one low phase of ``clk_fabric``
is stretched, so that the first rising ``clk_fabric`` edge after the
first ``clk_core`` edge after the fall comes at a chosen phase. The nine
phases, 100 to 2,122 ps, keep at least 100 ps from every ``clk_core``
edge, and the bench measures each one again after the fall. Every
stimulus is applied at the ports. The three variants are the following.

========= ====================================================================
Variant   Event
========= ====================================================================
record    an aborted record taken at the edge, from a header-only symbol 0 whose discard and idle transfers ended 300 cycles before
discard   the header-only beat of a symbol with a bad tag, taken at the edge
busy      the record of the first variant, taken three edges after the last beat of a discarded symbol, whose status transfer is then in flight
========= ====================================================================

Each case is judged against a table that the bench derives from the
handshake: the request is raised two edges after a record's transfer and
four after the last beat of a symbol that ingest discards, and the count
is carried when a rising ``clk_fabric`` edge falls between that edge and
the one at which the core reset takes effect. The whole run of 648 cases
took 2 s with the simulator's cache, and 2 s from an empty one.

2. Result
=========

All 648 cases met the table. The following table gives, for each variant
and edge, the cases counted of the 27 fall times and phases.

========= ==== ==== ==== ==== ==== ==== ==== ====
Variant   -1   -2   -3   -4   -5   -6   -7   -8
========= ==== ==== ==== ==== ==== ==== ==== ====
record    0    9    18   27   27   27   27   27
discard   0    0    0    9    18   27   27   27
busy      0    0    0    0    0    0    0    0
========= ==== ==== ==== ==== ==== ==== ==== ====

The fall time within the cycle changed nothing. A record at edge -2 was
counted at the phases 100, 370 and 640 ps, and one at edge -3 at those and
at 1,582 to 2,122 ps. A record carried its abort in every case, and the
symbol that made it was counted every time. In the busy variant, the
discarded symbol three edges before the record was counted as in the
discard variant, at 9 and 18 of 27 phases at edges -4 and -5 and always
from edge -6. Some lines of the log::

    record   k 2  fall 370 ps  phase  100 ps  RECORDS +1 ABORTS +1 DISCARDS +1  counted     expected counted     pass
    record   k 3  fall 370 ps  phase 1111 ps  RECORDS +0 ABORTS +0 DISCARDS +1  not counted expected not counted pass
    record   k 3  fall 370 ps  phase 1852 ps  RECORDS +1 ABORTS +1 DISCARDS +1  counted     expected counted     pass
    discard  k 3  fall 111 ps  phase  100 ps  RECORDS +0 ABORTS +0 DISCARDS +0  not counted expected not counted pass
    discard  k 4  fall 111 ps  phase  100 ps  RECORDS +0 ABORTS +0 DISCARDS +1  counted     expected counted     pass
    core_reset_counts: 648 passed, 0 failed

The statement was therefore false for records and true for symbols that
ingest discards. Section 2.6 of the specification now gives, for each
event, the edge at which its request is raised and the last edges before
the fall at which it is never counted: one for a record, two for a symbol
that the sequencer drops and three for a symbol that ingest discards. A
transfer in flight delays the count further, as the busy variant shows up
to edge -8.

The check was seen to fail on a wrong table. With the bench's
``+latency_shift=1`` (``make core_reset_counts COUNTS_ARGS=+latency_shift=1``),
which moves every expected edge by one, 81 of the 648 cases failed and the
target ended with status 2, and with ``+latency_shift=-1`` 72 failed.

3. Not covered
==============

- No symbol dropped by the sequencer was simulated. Its row in section 2.6
  is read from the RTL, where the drop reaches the count one edge later
  than a record. A drop follows a new enable, whose own status transfer
  is raised at the drop's edge, so a drop right after the enable waits
  behind that transfer.
- No saturated record was taken. Its count rides on the record's transfer.
- The simulation has no delays. A ``clk_fabric`` edge within the skew of
  the status request and the reset path, or a metastable synchronizer,
  can move a case to the next fabric edge, so a record at edge -1 may
  then be counted in silicon. The phases keep 100 ps from the ``clk_core``
  edges for this reason.
- The clocks ran at 0.741 and 2.222 ns. With a slower ``clk_fabric`` an
  event at edge -4 (record) or -6 (discard) is no longer counted at every
  phase.
- The busy variant stops at edge -8, so the edge at which a record behind
  a transfer in flight is counted again was not measured.
- The core reset run of the testbench still expects no record count at
  edges -1 to -3. Read against the RTL, it passes at edges -2 and -3
  because the discard of the short symbol that makes its record is still
  in flight, not because of the edge. The testbench was not changed.
