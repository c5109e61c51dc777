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

3. At 20 lanes
==============

The RTL at 20 lanes gives a new draw of 30 and 20 mutants. The run was
made with ``signoff run --only lock,design,bench,coverage,mutants`` on
commit b84a31d, with the probe bench (``test=map`` and ``test=gates``) as
an extra bench.

======================== ============ =============== ====================
Bench                    All (of 30)  Control (of 20) Survivors
======================== ============ =============== ====================
own bench and probe      29 (96.7%)   17 (85%)        8, 93, 94, 108
own bench alone          27 (90.0%)   16 (80%)        as reported
======================== ============ =============== ====================

The gates run kills mutants 11, 16 and 90 of this draw. Mutant 90 of this
draw is again a lane's shift gate held open, the earlier survivor 90. The
earlier survivor 4 (the power unit's control gate held open) was not
drawn, and ``make probe_faults`` shows the gates run failing on that
fault. The survivors are the following.

- 8: bit 4 of ``read_bank_high`` inverted in bank 0's read enable. The
  high bank of a group is 1 to 7, never 0 or 16, so bank 0 is read only
  through ``read_bank_low`` with or without the mutant. No input can tell
  them apart.
- 94: lane 16's ``product_valid`` loses its reset. The register is loaded
  from the lane's input valid every cycle while its gate is open, and the
  gate is open in reset, which lasts at least two edges, so reset clears
  it one edge after the input valid. No input can tell them apart.
- 93: ``status_settled`` inverted, the earlier survivor 93.
- 108: ``zero_offset`` loaded on the wrong step, the earlier survivor 107.

4. At release
=============

A release run counts the own bench alone, since sign-off leaves extra
benches out of a release. Runs signoff-9 and signoff-10 (``--release``,
the same draw as section 3) gave the following.

======================== ============ =============== ========================
Run                      All (of 30)  Control (of 20) Survivors
======================== ============ =============== ========================
signoff-9, signoff-10    28 (93.3%)   16 (80%)        8, 16, 90, 93, 94, 108
======================== ============ =============== ========================

Mutants 16 and 90 are the two that the probe's gates run kills (section
3), and the probe bench does not count at a release. Mutant 90 holds a
lane's shift gate open, which no port shows. Mutant 16 inverts the reset
value of ``u_peak.word_valid``. It was not traced beyond this: the gates
run catches it and no run of the own bench does, so whether a port can
show it is not settled, and it stays listed without a better test of the
own bench. Both bars (85% and 70%) are met.

5. At release 1.1
=================

Release 1.1 changes the lanes, the tap path, the coefficient path and the
sequencer, so the command draws its mutants over the new RTL. The release
runs signoff-14 (``signoff/aoa.toml``) and signoff-15
(``signoff/aoa_eco.toml``), with ``--release`` and the own bench alone,
gave the following, the same in both; the command also proved one drawn
mutant equivalent.

======================== ============ =============== ========================
Run                      All (of 30)  Control (of 20) Survivors
======================== ============ =============== ========================
release 1.1, both        28 (93.3%)   18 (90%)        8, 16, 93, 94
======================== ============ =============== ========================

Survivors 8, 93 and 94 are the changes traced in section 3: bit 4 of
``read_bank_high`` in bank 0's read enable, ``status_settled`` inverted,
and the reset of lane 16's ``product_valid``, here drawn as the core
reset net, which carries a synchronizer's name, held at 0 in that
register's logic. In the release 1.1 lane the register loads the partial
products' valid whenever the lane's pipeline gate is open, the gate is
open in reset, and that valid is cleared at reset's first edge, so the
register is 0 from the second edge of a reset, which lasts at least
two. Survivor 16 inverts the reset value
of ``u_peak.word_valid``, the earlier survivor 17; the peak unit has not
changed since release 1.0. Read in the RTL, the register then holds 1
through reset, so one edge after reset ``compare_valid`` is set with the
reset tag 0 and ``compare_scan`` low, and the next edge writes the map
word that the compare stage took in reset into ``neighbour_cell[0]``.
That cell is read only by the interpolation after a search, and each
search's neighbour reads write all six cells before it. Tag 0 is not the
walk's tag, and ``start_search`` clears the first-path flag, so no port
can show the change. Both bars (85% and 70%) are met.

6. At release 1.2
=================

The command draws its mutants over the patched RTL of the threshold ECO,
whose peak unit gains the peak shift. The release run signoff-21, with
``--release`` and the own bench alone, gave the same scores and survivors
as release 1.1 (28 of 30, 93.3%, and 18 of 20, 90%: survivors 8, 16, 93
and 94, with one drawn mutant proved equivalent). Survivor 16 is the same
reset value of ``u_peak.word_valid``, one line lower in the patched file.
One drawn mutant fell in the new logic, number 9 (bit 10 of
``u_seq.thresh_requested`` stuck at 1), and the steering run caught it.
The new logic is also covered by the 15 faults that ``make
threshold_faults`` plants in the patched RTL, each caught by the bench
(design review, R37 to R43). Without
``--release`` the command also runs the extra benches, which catch
survivor 16 (96.7%, signoff-22).

7. At release 1.3
=================

The record change of release 1.3 adds the peak shift to ``rec_data[31:28]``
and changes ``ID``. The command draws over the RTL with both sets of
patches. The run on ``signoff/aoa_record_eco.toml`` with ``--only
coverage,mutants`` (``build/so_mut``, without ``--release``) gave the
following.

======================== ============ =============== ========================
Bench                    All (of 30)  Control (of 20) Survivors
======================== ============ =============== ========================
own bench and probe      29 (96.7%)   18 (90%)        8, 93, 94
own bench alone          28 (93.3%)   18 (90%)        8, 16, 93, 94
======================== ============ =============== ========================

The scores and survivors are those of release 1.2, with one drawn mutant
(25, bit 3 of ``u_peak.read_slice`` in the neighbour state) proved
equivalent. Survivors 8, 16, 93 and 94 are the changes traced in sections
3 to 5. No drawn mutant falls in the new logic, so the nine faults of
``make record_faults`` stand for it, and the bench catches each of them.
The same run gave 99.7% of lines and 99.6% of branches from the own bench
alone, against the bar of 90%.

8. Weaknesses found
===================

The two cases listed here before are settled in section 2.6 of the
specification and checked by the core_reset run. The rule that makes
them hold, that a core reset drops counts not yet carried to the fabric,
is itself a weakness: events in the last 40 fabric cycles before a core
reset may be missing from the counters.

