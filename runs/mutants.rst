=====================================
Mutant Survivors
=====================================

The mutants check draws 30 mutants over all modules and 20 more in control
logic. The bars (85% and 70%) were met from the first run, and every
survivor was then studied for a better test. This record covers the runs
on the bench before and after the last additions, with the same draw.

1. Results
==========

The following table gives the survivors of each run.

=============================== ============ =============== ====================
Run                             All (of 30)  Control (of 20) Survivors
=============================== ============ =============== ====================
first bench, earlier session    bars met     bars met        4, 14, 17, 24, 90, 93, 107
threshold edges added           27           17              4, 14, 17, 90, 93, 107
fabric reset records added      28 (93.3%)   17 (85%)        4, 17, 90, 93, 107
=============================== ============ =============== ====================

Mutant 24 (the peak unit's threshold compare on ``product_low[4]``) fell to
the threshold-edge UEs of the peaks run, whose first path lies exactly one
bin above the threshold. Mutant 14 (the core's capture of the fabric reset
held set) fell to a check in the fabric_reset run, which takes a waiting
record at the third and fourth core edges after a bus reset is released
and reads the record counters.

2. Survivors
============

Each remaining survivor was traced to a change that no port can show.

- 4: the power unit's control clock gate is held open by ``sym_done``.
  Every register behind it loads its own value while its enable is low,
  so only power changes.
- 90: lane 1's shift gate takes lane 2's inverted ``shift_valid`` and stays
  open between batches. The shift register then loads data that nothing
  reads without its valid flag.
- 17: the peak unit's ``word_valid`` resets to 1. After reset this writes
  one zero into ``neighbour_cell[0]``, which reset already cleared.
- 107: ``zero_offset`` is loaded on steps 1 to 7 instead of step 0. Its
  inputs do not change within one direction, so step 7 uses the same value.
- 93: ``status_settled`` inverted sends the first status request after a
  reset a few cycles early. A sweep of 192 offsets of core and bus resets
  around a status transfer gave the same DISCARDS and STATUS reads with
  and without the mutant. The settle wait covers a synchronizer hazard that
  RTL simulation does not reproduce.

The bench cannot watch the gated registers, and the specification does not
state that a gated register holds its value, so survivors 4 and 90 have no
test. Because both bars pass, no open item is listed for them.

3. Weaknesses found
===================

- A discard whose symbol ends 0 to 2 core cycles before ``rst_core_n``
  falls is not counted in DISCARDS. The specification does not say whether
  it should be.
- Whether a record taken just before a core reset is counted in RECORDS
  was not checked.
- The fabric_reset check relies on a record being counted one core edge
  after it is taken, which the specification does not state.
