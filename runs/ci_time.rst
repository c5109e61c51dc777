=====================================
CI Time
=====================================

CI runs ``.ci/run``, which installs its packages, empties the build folder
and calls ``make ci``, that is ``scripts/ci.sh ci``. On a clean clone of
release 1.1 (e4e310d) it took 47 minutes while the release run's ``make
signoff`` shared the machine, against 30 minutes aimed at and 21 minutes
at release 1.0. CI now runs its steps in two chains side by side, with
the threshold ECO's design and bench checks added, in about 12 minutes.

Every run below started from a clean clone of this branch with an empty
HOME and a clean environment (``env -i`` with PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE, LANG and TMPDIR only), on the machine of 15 cores and 48 GB.
Other work shared the machine through all of them. Its load average and
the busiest processes with their folders were sampled every 30 s, so the
core counts below are those of the sampled processes and not exact.

1. Runs
=======

The following table lists the runs. The wall time is the one that
``scripts/ci.sh`` printed, and the other work is the mean of the sampled
processes that belonged to no run of CI.

====== ======= ================================= ============ ========= ============= ==========
Run    Commit  CI                                Wall time    Load mean Load range    Other work
====== ======= ================================= ============ ========= ============= ==========
ci-1   b0cf99b release 1.1's steps in turn       13 min 49 s  8.3       3.2 to 15.9   3.8 cores
ci-2   2038e26 two chains, threshold checks      12 min 7 s   16.2      8.0 to 19.0   8.3 cores
ci-3   2038e26 two chains, threshold checks      12 min 6 s   13.1      2.9 to 18.8   6.2 cores
ci-4   2038e26 two chains, threshold checks      12 min 46 s  23.0      2.5 to 35.6   7.7 cores
====== ======= ================================= ============ ========= ============= ==========

ci-1 is release 1.1's CI with no change but the step times that
``scripts/ci.sh`` now prints. The memory left free never fell below 17.8
GB, which was in ci-4, and the sampled processes of one run held at most
3.5 GB together.

2. Where the time went
======================

Release 1.1's steps took 13 min 49 s in ci-1, against the 47 minutes of
the release run. The steps themselves had not grown, so the time went to
sharing the machine. The function groups ran ``signoff run`` with no core
count, which starts a process for every core of the machine (ci-1's
samples show up to 12 of its Verilator builds, mutant runs and proofs at
once). The whole sign-off of ``make signoff`` is started the same way,
so two runs that each take the whole machine shared its 15 cores.

Four steps held 670 s of ci-1's 829 s:

- ``signoff``, 215 s, of which the mutants check reported 212 s, bench
  42 s and coverage 48 s.
- ``layout``, 224 s, with the clock tree at 51 s, detailed routing at
  51 s, the ECO at 40 s and global routing at 37 s.
- ``kit``, 144 s: the kit update 21 s, the setup and hold stages 19 s
  and 16 s, and the routed check of the ECO's DEF 55 s, the change count
  with its faults 15 s and the scan shift 7 s (these last four timed again
  on ci-1's build).
- ``early``, 87 s.

The routed check of the frozen DEF (``floorplan``) took 60 s, and the
twelve four-state runs 1.1 to 2.3 s each, 20 s together.

3. Changes
==========

Sign-off's function groups and its early checks now run with ``-j`` at
THREADS (4), each in a folder of its own under ``build/signoff``. At four
cores the function groups take 463 to 549 s in place of 215 s, which the
chains absorb. The function run no longer empties ``build/signoff/aoa``,
where a whole run keeps the parasitics and activity that the power
breakdown reads.

``make signoff_threshold`` applies the threshold patches to the copy under
``build/threshold/src`` and runs the lock, design and bench checks of
``signoff/aoa_threshold_eco.toml`` on it. Its corners name the updated
kit's Liberty, which the design and bench checks read too, so the target
builds the kit first.

The steps fall into two chains that share nothing but the sources and the
updated kit. ``scripts/ci.sh`` builds the kit first and then runs the
chains side by side, one make job each at four threads. The following
table gives the chains.

=============== ===========================================================
Chain           Steps in turn
=============== ===========================================================
function        model, signoff, threshold, xcheck, fourstate, lanes, probes
implementation  synthesis, equiv, layout, route, floorplan, routed, scan,
                early, kit
=============== ===========================================================

Each step's output goes to its own log in ``build/ci`` and is printed
whole, under a lock, when the step ends. A start line is printed when the
step starts. The summary lists every step with its chain, verdict and wall
time, then the total and the closing count. A failed step fails CI in
either chain, and a step that leaves no verdict, because its chain died,
is counted as failed. A chain stopped by hand (``kill -9``) in a trial
with a stand-in make left 6 steps without a verdict, and CI closed on
``11 passed, 6 failed`` with exit 1. If the kit update fails, the chains
run one after the other, so that they do not both build the kit.

``.ci/run`` also installs ``patch``, which makes the threshold copy, and
``util-linux`` for ``flock``.

4. Steps before and after
=========================

The following table gives each step's wall time in seconds. The function
chain ended after 577, 571 and 646 s, and the implementation chain after
697, 693 and 743 s, in ci-2, ci-3 and ci-4.

============ ========= ======= ======= =======
Step         ci-1      ci-2    ci-3    ci-4
============ ========= ======= ======= =======
kit_update   in kit    30      33      23
model        9         10      11      8
signoff      215       486     463     549
threshold    not run   41      51      49
xcheck       0         0       0       1
fourstate    20        21      27      22
lanes        9         10      10      8
probes       8         9       9       9
synthesis    7         11      10      8
equiv        13        17      16      12
layout       224       338     330     321
route        1         2       2       3
floorplan    60        72      65      89
routed       23        33      25      38
scan         9         9       9       15
early        87        98      114     142
kit          144       117     122     115
total        829       727     726     766
============ ========= ======= ======= =======

The layout stages were the most affected by the load. The following table
gives those of ci-1 and ci-3, as ``/usr/bin/time`` printed them.

================ ======= =======
Stage            ci-1    ci-3
================ ======= =======
2_power_grid     12.6    15.7
5_global_place   14.5    23.1
6_detail_place   14.6    20.9
7_clock_tree     51.0    60.8
8_global_route   37.1    70.9
9_detail_route   51.4    86.2
10_eco           39.9    48.8
================ ======= =======

The implementation chain is the longer one, so the layout sets the wall
time. Its peak memory was 3.2 GB, at the global route.

5. Results
==========

Every run gave the same synthesized netlist (7372e4a1, that of route-17),
the same final DEF, routed netlist and ECO DEF, byte for byte. The mutants
check drew the same 51 mutants with the same verdicts in each run (47
caught, 3 survivors, 1 equivalent). Only the run that caught a mutant
first differs, because sign-off runs the bench runs side by side.

6. Open items
=============

- In ci-2 to ci-4 the threshold configuration ran release 1.1's bench on
  the patched RTL, and its bench check failed 3 of 16 items: the runs
  registers, core_reset and fabric_reset read ID 414f4102 where that bench
  expects 414f4101, so CI ended with ``16 passed, 1 failed``. The bench is
  now patched too, and ci-5, on commit 8483630 beside the hand-off views'
  run handoff-7 (8 threads), passed 17 of 17 steps in 9 min 50 s; its load
  was not sampled.
- No whole sign-off ran beside these runs, so the 47 minutes of the
  release run was not reproduced.
- A chain that dies leaves its running make job alive until it ends.

7. Record configuration
=======================

The function chain gains ``make signoff_record`` after the threshold
step. It makes the record copy with both sets of patches and runs the
lock, design and bench checks of ``signoff/aoa_record_eco.toml``, whose
bench adds the record_shift run to the threshold configuration's. Timed
alone on a working build, with other work on the machine, the step took
90 s, of which 62 s was the bench check (``build/signoff/record_function``).
The function chain ended after 571 to 646 s in ci-2 to ci-4 and the
implementation chain after 693 to 743 s, so the step is expected to add
at most about one minute to CI's 12 to 13 minutes.

Run ci-6 ran ``.ci/run`` on a clean clone of commit 44a2a91 with an empty
HOME, beside the record ECO's whole sign-off for its first eight minutes.
It took 9 min 42 s, and the record step 53 s. 17 of its 18 steps passed.
The route step failed, since the ECO stage's routed-repair procedure had
named its route, congestion and antenna reports after a cell, so
``scripts/check_route.tcl`` found no ``10_route_drc.rpt``. The procedure
is fixed, and ci-7 ran on the fixed commit (section 8).

8. Release 1.3
==============

Run ci-7 ran ``.ci/run`` on a clean clone of commit 4a44072 with an empty
HOME, alone on the machine but for document work: all 18 steps passed in
9 min 9 s. The function chain ended after 510 s, with the record step in
54 s, and the implementation chain after 549 s, of which the layout took
201 s and the kit ECO 120 s.
