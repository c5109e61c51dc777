=====================================
Hand-off Views
=====================================

The SoC takes Pamiers-AOA as a hard block through the views that
``make handoff`` builds from the post-ECO database of run kit-eco-3
(``build/aoa_eco/final``), all with the updated kit. Run handoff-1 built
them with ``make -j2 handoff``, copied the committed ones with
``make views`` and checked them with ``make check_handoff`` and
``make check_handoff_faults``. Timing rests on the derated typical SRAM
views, so every slack and arc here is an estimate.

1. Views
========

The following table lists the views in ``build/handoff/``. Only the LEF
abstract, the Liberty models and the pin-order record are committed, under
``views/``. The others are built and never committed.

========================== ================================================ =========
File                       Contents                                         Committed
========================== ================================================ =========
aoa_top.gds                the GDS that ``make kit_eco_gds`` streamed       no
aoa_top.v                  netlist without fill and taps                    no
aoa_top_supply.v           the same with the VDD and VSS pins, for LVS      no
aoa_top.lef                LEF abstract                                     yes
aoa_top_SS.lib (TT, FF)    Liberty model of each corner                     yes
aoa_top_SS_min.lib         early Liberty model of each corner, from         yes
(TT, FF)                   handoff-3 (section 8)
aoa_top_pin_order.csv      pins in order along each edge                    yes
aoa_top_SS.spef (TT, FF)   parasitics extracted with the updated rules      no
aoa_top_func_SS.sdc        constraints of each mode and corner              no
(shift, TT, FF)
========================== ================================================ =========

``signoff/aoa_eco.toml`` lists the committed views as ``[[rebuilt]]``, so
that sign-off holds them equal to the ones just built.

2. How the views are made
=========================

2.1 LEF abstract and pin order
------------------------------

``scripts/write_views.py`` reads the DEF. The abstract holds the outline
(275.400 x 229.500 um, class BLOCK), each signal pin as the DEF places it
(M4 on the west and east edges, M5 on the south and north edges), the M8
and M9 straps of VDD and VSS as supply pins, and obstructions. M1 to M6 are
obstructed over the whole die except a cut of one minimum spacing around
each pin. M7 is obstructed except over the keep-out that the floorplan
derived and wrote to the DEF, from x 91.776 to 183.616 um over the whole
height. The pin-order record lists the same pins by edge, with direction,
layer, centre and interface.

2.2 Liberty models
------------------

Each corner's model is written in a session of its own, from the functional
constraints as written for that corner (section 2.3). The driving cells are
left out and each input is given instead the slews that its driving cell
gave on the block, because the model writer counts a clock port's driving
cell into every arc.

The model writer leaves out every timing derate: its tables were the same
with the constraints' derates (0.95 and 1.05, the SRAMs 0.90 and 1.10),
with none, and with 0.8 and 1.2. Each setup, hold and clock-to-output
table is therefore shifted by the change that the derates make in the
slack of its pin, clock and data edge on the block, which the session times
with the derates and then without. At SS, 872 tables were shifted. The
models hold the block's derates, so the SoC must time the ``aoa_top`` cell
with derates of 1.0.

2.3 Constraints and parasitics
------------------------------

Each mode's constraints are read with the clock tree built and written
back by the timer at each corner. The port budgets of the source files
count from a reference register near the mean clock arrival. In the
written files they are resolved to numbers: the reference register's clock
arrival, late for ``-max`` and early for ``-min``, is added to each input
delay and taken from each output delay. The following table gives the
references at SS in the functional mode.

============ ================================================= ========== =========
Clock        Reference register clock pin                      Early (ps) Late (ps)
============ ================================================= ========== =========
clk_core     ``u_lane[4].u_lane.shift_data[28]$_DFF_P_/CLK``   329.20     385.09
clk_fabric   ``u_ahb_regs.aborts[3]$_SDFF_PP0_/CLK``           190.39     228.33
============ ================================================= ========== =========

The updated extraction rules hold one process corner, so the three SPEF
files are the same extraction, each written in its corner's session.

3. Run times
============

The following table gives the run times of handoff-1 on four threads, two
sessions at a time.

=================================== ======= ======= ======= =========
Step                                SS (s)  TT (s)  FF (s)  Peak (GB)
=================================== ======= ======= ======= =========
netlists (once)                        15.7                     0.5
extraction and SPEF                    76.4    88.4    85.1     0.8
functional SDC                        170.3    94.2   102.1     1.6
shift SDC                             101.8    83.5    77.3     1.3
Liberty model                         118.0   126.8   118.5     1.4
=================================== ======= ======= ======= =========

The functional session at SS also times sign-off's port slacks for the
check, which is why it takes longer than at TT and FF. ``make -j2 handoff`` took 673 s from an
empty folder, ``make -j2 check_handoff`` 127 s (two flat sessions of
108 s and 111 s at once, then the model's top), ``make check_handoff_faults``
122 s and ``signoff run signoff/aoa_eco.toml --only rebuilt`` 2 s, which
printed ``PASS  rebuilt      5 of 5 items passed``.

4. Check
========

``scripts/check_handoff.py`` compares the views with the DEF and with
timing of the flat block (DEF and SS SPEF in OpenROAD). The model is timed
as the one cell of a top with the block's ports (in OpenSTA), and each
port's worst setup slack is compared with the flat block's, both under the
model's own constraints. The limit is 2 ps or 1% of the port's setup or
clock-to-output arc, whichever is larger. The two reset ports are not
compared, because their max-delay bounds ignore clock latency, which the
model's arcs hold. The written SDC must stand alone and time every port of
the flat block as the sign-off constraints do, to 0.1 ps. Run handoff-1
printed::

    PASS  pins: 310 signal pins equal the DEF's in name, layer and place
    PASS  supply: VDD 24 straps, VSS 24 straps
    PASS  opening: M7 open from x 91.776 to 183.616 um over the whole height, obstructed elsewhere
    PASS  obstructions: M1 to M6 obstructed but around the pins
    PASS  record: 310 pins in order, equal to the LEF
    PASS  liberty: 310 netlist ports, each with its Liberty pin
    PASS  arcs: 304 timed ports, each with its arcs on its clock, 1 with no timed path (ahb_htrans[0])
    PASS  timing: 303 ports at SS, setup and clock-to-output slacks within the limit, largest gap +2.22 ps
          at rec_data[27], rst_core_n rst_fabric_n under max-delay bounds not compared
    PASS  sdc: 6 files stand alone, and the SS functional one times 310 ports as the sign-off constraints do
    note  timing under the written SDC's driving cells: gaps -4.16 ps (ahb_hwdata[27]) to +2.07 ps
          (rec_data[27]), 7 of 303 ports beyond the limit
    check_handoff: all 9 checks passed

Under the model's own constraints the inputs' setup slacks agree to
0.001 ps, because each table's derate shift is taken from the same timing.
What that part shows is that the model writer's arcs without derates equal
the block's own timing of the same paths. The outputs differ by up to
2.2 ps.

Under the written SDC with its driving cells, the model reads up to 4.2 ps
pessimistic in setup at the AHB write data inputs, whose nets inside the
block carry up to 14.8 fF, and 7 ports lie beyond the limit. A driving cell
sees the model's pin as one lumped load where the block has its wire. Hold
at the inputs reads up to 7.2 ps optimistic there (``ahb_hwdata[16]``).

5. Faults
=========

``tests/cases/bad_handoff.py`` writes a faulty copy of one view for each
fault, and ``make check_handoff_faults`` requires the check to fail with the
named check's FAIL line. Every fault was caught::

    caught  pin_moved: FAIL  pins: ahb_haddr[0] is [('M5', (33.936, 0.0, 33.96, 0.084))] in the LEF,
            M5 (33.456, 0.0, 33.48, 0.084) in the DEF
    caught  opening_closed: FAIL  opening: M7 shape (0.0, 0.0, 275.4, 229.5) lies in the opening
            91.776 to 183.616 um (and 1 more)
    caught  record_swapped: FAIL  record: tap_data[1] is input M4 at 0.042 18.972 in the record,
            input M4 at 0.042 21.948 in the LEF (and 1 more)
    caught  pin_dropped: FAIL  liberty: netlist port tap_valid has no Liberty pin
    caught  arc_dropped: FAIL  arcs: rec_ready has no setup_rising arc on clk_core
    caught  arc_off: FAIL  timing: tap_valid: setup slack 62.38 ps through the model, 67.38 ps flat,
            -5.00 ps against a limit of 2.00 ps
    caught  sdc_sourced: FAIL  sdc: build/handoff/check/faults/sdc_sourced/aoa_top_func_SS.sdc sources
            a file: source /opt/signoff/sdc.tcl (and 1 more)

6. Limits of the views
======================

- The models of handoff-1 and handoff-2 have one clock-to-output arc for
  each output, from the late path. At SS the outputs' hold slacks read
  55 ps to 365 ps higher through them than on the flat block. Since
  handoff-3 an early model of each corner holds the early arcs (section 8).
- Under the written SDC's driving cells, 7 inputs miss the check's limit
  in setup (section 4), by up to 4.2 ps on the pessimistic side, and 25
  in hold, by up to 7.2 ps on the optimistic side (section 8).
- The arcs of ``rst_core_n`` and of ``rst_fabric_n`` towards ``clk_core``
  hold the clock tree's latency, which their max-delay bounds ignore. The
  SoC keeps those bounds from the written SDC.
- The model's clock pin carries one capacitance, where the block's first
  clock buffer has a range. Under a driving cell the early capture clock
  reaches the model's pin 1.6 ps later than the block's, and the inputs'
  setup slacks read up to 1.8 ps higher.
- The clock tree latency arcs of the model and the one hold arc with no
  timed path under the constraints (``rst_fabric_n`` to ``clk_core``,
  rising data) are left without derates.
- Up to handoff-2 only the SS model was compared with the flat block.
  Since handoff-3 the models of all three corners are (section 8). No
  model is made for the shift mode.
- The LEF abstract has no antenna data and no obstruction on the cut
  layers. The GDS is copied without a comparison with the DEF.
- The hand-off targets depend on the post-ECO DEF and GDS, whose rules
  reach back to the layout stages. Without a layout folder, handoff-1 ran
  with ``make -o`` naming the DEF and the GDS.

7. On the ECO's own build
=========================

Run handoff-2 built the views again with ``make -j2 handoff`` on the build
that holds the layout stages, kit-eco-3 and signoff-8. Its LEF, pin-order
record and three models equal the committed views byte for byte, and the
check printed the same lines. Two faults of the targets showed there. Make
removed the models' constraint files as intermediate files, so the check
ran the functional sessions again; they are now kept. With them gone, the
``arc_off`` fault was counted as caught on a FAIL line saying that the
timing comparison could not run. A FAIL line that says the check can't run
no longer counts as a catch, and the fault was caught again on its slack
gap.

8. Early arcs
=============

The models of handoff-1 gave each output one clock-to-output arc, from its
late path, so hold at the SoC's registers behind the outputs read 55 to
365 ps more slack at SS through the model than on the flat block. Run
handoff-3 adds an early model of each corner, ``aoa_top_SS_min.lib`` (TT,
FF), which OpenSTA reads as the cell's min library with
``read_liberty -min`` beside the late model read with ``-max``, and takes
its pins and arcs by name from the late one. Early tables inside the one
model were not tried.

8.1 How the early model is made
-------------------------------

The model session of each corner writes both models, one corner a session
as before. With the block's derates set, it reads the early and late
arrival of each output's rising and falling data from its clock, and moves
each clock-to-output table of the finished late model by the difference
between the two. Every other group, the output transition tables included,
is copied unchanged, so the inputs' setup and hold arcs equal the late
model's. Each corner moved 346 tables. The late models equal those of
handoff-1 but for their comment.

8.2 Check
---------

The check times the two models of a corner in one top, the late one read
with ``-max`` and the early one with ``-min``, in a session of its own
corner, and compares each port's hold slack with a flat session of the
same corner under the model's constraints. The limit is 2 ps or 1% of the
port's hold arc or early clock-to-output arc, whichever is larger. The new
check ``hold`` fails beyond it, ``arcs`` requires every timed arc in both
models, and ``liberty`` every port in all six. The setup comparison of
section 4 now runs at every corner too.

All three corners are held. SS is where the late arcs were first compared
and where the integration notes give their figures, FF is where the
block's hold margin is smallest (+8.2 ps in signoff-8), and TT is also a
hold corner of the block. Each corner adds one flat session, of 126 to
155 s in handoff-3.

8.3 Run
-------

Run handoff-3 rebuilt the views from the database of kit-eco-3 with
``make -o build/aoa_eco/final/aoa_top.def -o build/aoa_eco/final/aoa_top.gds
-j2 THREADS=2 handoff check_handoff``, which took 987 s with four flat
sessions, two sessions at a time on two threads each. Its LEF and
pin-order record equal the committed views. The check printed::

    PASS  liberty: 310 netlist ports, each with its pin in the 6 models
    PASS  arcs: 304 timed ports at SS, TT, FF, each with its arcs on its clock in the late and the early model,
          1 with no timed path (ahb_htrans[0])
    PASS  timing: 303 ports at SS, TT, FF, setup and clock-to-output slacks within the limit, largest gap
          +2.22 ps at rec_data[27] (SS), rst_core_n rst_fabric_n under max-delay bounds not compared
    PASS  hold: 303 ports at SS, TT, FF, hold and early clock-to-output slacks within the limit, largest gap
          -1.25 ps at rec_data[71] (FF), rst_core_n rst_fabric_n under max-delay bounds not compared
    note  setup under the written SDC's driving cells: gaps -4.16 ps (ahb_hwdata[27]) to +2.07 ps
          (rec_data[27]), 7 of 303 ports beyond the limit
    note  hold under the written SDC's driving cells: gaps +0.06 ps (scan_in[1]) to +7.21 ps
          (ahb_hwdata[16]), 25 of 303 ports beyond the limit
    check_handoff: all 10 checks passed

The other six checks printed the lines of section 4. A second run of the
same command, made after the scripts' files had been rewritten, rebuilt
every view in 1,058 s and printed the same lines. The following table
gives the gap in hold slack behind each group of outputs, through the
model less the flat block, under the model's constraints. The gaps before
were taken in the same sessions with the late model read as the early one
too, which is how the handoff-1 models were read.

=================================== ===== ============= ============= ============= ============= ============= =============
Outputs                             Ports SS before     SS after      TT before     TT after      FF before     FF after
                                          (ps)          (ps)          (ps)          (ps)          (ps)          (ps)
=================================== ===== ============= ============= ============= ============= ============= =============
``rec_data``                        128   +66.8..+80.4  -1.20..-0.03  +48.7..+58.5  -1.18..-0.09  +38.3..+45.7  -1.25..-0.10
``rec_valid``                       1     +75.0         -0.44         +54.5         -0.47         +42.5         -0.56
``tap_ready``                       1     +71.8         -0.11         +52.7         -0.18         +41.5         -0.22
``ahb_hrdata``                      32    +280.0..      -0.12..-0.09  +201.9..      -0.12..-0.10  +152.6..      -0.13..-0.11
                                          +364.9                      +248.7                      +180.8
``ahb_hreadyout``, ``ahb_hresp``    2     +54.8..+55.2  -0.10..-0.09  +39.0..+39.4  -0.10         +29.9..+30.2  -0.11..-0.10
``irq``                             1     +63.5         -0.10         +45.0         -0.11         +34.5         -0.11
``scan_out[6:0]``                   7     +69.1..+78.2  -0.59..-0.15  +50.0..+55.8  -0.64..-0.23  +39.2..+43.4  -0.67..-0.25
``scan_out[7]``                     1     +57.0         -0.26         +41.9         -0.36         +32.9         -0.43
=================================== ===== ============= ============= ============= ============= ============= =============

The worst gap after is -1.25 ps (``rec_data[71]`` at FF), on the
pessimistic side for hold. Every output reads slightly pessimistic,
because each early table is moved from the late one and carries its error,
which section 4 gives as up to 2.2 ps. The inputs' hold slacks agree within
0.001 ps at every corner, as their setup slacks do.

A timing session loaded the SS models as the SoC would, with the written
functional SDC of SS, its driving cells and derates of 1.0 on the cell,
and reported both arcs of ``rec_valid``::

    Path Type: min
       0.00    6.79 ^ u_block/clk_core (aoa_top)
     499.98  506.78 v u_block/rec_valid (aoa_top)
             169.57   slack (MET)
    Path Type: max
       0.00    7.51 ^ u_block/clk_core (aoa_top)
     578.50  586.01 ^ u_block/rec_valid (aoa_top)
             148.08   slack (MET)

The same session at FF read 298.70 ps early and 343.00 ps late. A session
with both corners under ``define_corners``, each corner's models read with
``-corner``, took the FF early arc at FF and the SS one at SS.

8.4 Faults
----------

Two faults were added to ``tests/cases/bad_handoff.py``. ``make
check_handoff_faults`` caught them, and the seven of section 5 again, in
293 s::

    caught  early_dropped: FAIL  arcs: rec_valid has no rising_edge arc on clk_core in
            build/handoff/check/faults/early_dropped/aoa_top_SS_min.lib
    caught  early_late: FAIL  hold: FF ahb_hrdata[0]: hold slack 290.45 ps through the model, 132.92 ps flat,
            +157.53 ps against a limit of 4.24 ps (and 172 more)

With the arc of ``rec_valid`` dropped from the early model, OpenSTA warned
(``Warning 1111``, timing group not found in ``aoa_top_SS_min``) and timed
hold through the late arc, 75.0 ps optimistic. The ``hold`` check failed on
that port as well, because it found no early arc to size the limit by. A
late model read alone times hold as the ``early_late`` copy does, so the
SoC must read the early model with ``-min``.

8.5 Not checked
---------------

- Each early table keeps the late table's load slope, without derates. The
  check compares the two at the 3 fF load of the constraints only.
- The early model's output transition tables are those of the late paths.
- Under the written SDC's driving cells the comparison is made at SS only.
  There 25 inputs read up to 7.2 ps optimistic in hold (17 ``ahb_hwdata``,
  6 ``ahb_haddr``, ``ahb_hwrite`` and ``tap_last``), beyond the limit.
- The views of handoff-3 were not committed. The committed views under
  ``views/`` are those of handoff-4 (section 9), with the three early
  models.

9. Release 1.1
==============

Run handoff-4 made the views of the release 1.1 layout from the database
of kit-eco-5 with ``make -j2 handoff check_handoff``, and ``make views``
copied them into ``views/``. The release run of ``make signoff`` on commit
e4e310d rebuilt them from a clean clone, and sign-off's ``rebuilt`` check
of ``signoff/aoa_eco.toml`` found the LEF and the pin-order record equal to
the committed ones, and no entry of the six models different. Its
``handoff`` step printed::

    PASS  liberty: 310 netlist ports, each with its pin in the 6 models
    PASS  arcs: 304 timed ports at SS, TT, FF, each with its arcs on its clock in the late and the early model,
          1 with no timed path (ahb_htrans[0])
    PASS  timing: 303 ports at SS, TT, FF, setup and clock-to-output slacks within the limit, largest gap
          +2.21 ps at rec_data[70] (SS), rst_core_n rst_fabric_n under max-delay bounds not compared
    PASS  hold: 303 ports at SS, TT, FF, hold and early clock-to-output slacks within the limit, largest gap
          -1.29 ps at rec_data[70] (FF), rst_core_n rst_fabric_n under max-delay bounds not compared
    note  setup under the written SDC's driving cells: gaps -4.79 ps (ahb_hwrite) to +2.06 ps
          (rec_data[70]), 3 of 303 ports beyond the limit
    note  hold under the written SDC's driving cells: gaps +0.06 ps (tap_data[5]) to +6.63 ps
          (ahb_hwdata[30]), 19 of 303 ports beyond the limit
    check_handoff: all 10 checks passed

The pin, supply, opening, obstruction, record and SDC checks passed as in
section 4, and ``make check_handoff_faults`` caught all nine faults of
sections 5 and 8.4. Against handoff-3 the late arcs' largest gap is
0.01 ps smaller and the early arcs' 0.04 ps larger. Under the written
SDC's driving cells, which are compared at SS only, 3 inputs lie beyond
the limit in setup (7 before) and 19 in hold (25 before), the largest
hold gap being 6.63 ps at ``ahb_hwdata[30]``.


10. Margins under the driving cells
===================================

The written functional SDC drives every input with a
``BUFx2_ASAP7_75t_L``. Under it a driving cell sees each pin of a model as
one lumped load, the whole capacitance of the net inside the block
(15.88 fF at ``ahb_hwdata[30]`` at SS), where the flat block gives it the
net's resistance and capacitance. The driving cells of the clock ports see
the model's clock pin as one capacitance in the same way. Through the
models of release 1.1, data on the long AHB input nets therefore arrive
later than on the block, and the clock arrives later at the model's
registers. Up to handoff-4 this comparison was made at SS only and was
reported as a note.

Run handoff-5 made it at every corner. Every input read optimistic in hold
at SS and TT, and 124 of 131 at FF, up to 6.92 ps (``ahb_hwdata[30]`` at
TT). Section 9 counted only the 19 inputs beyond the 2 ps limit at SS.
Setup at most inputs and hold behind most outputs read up to 1.80 ps
optimistic, because the clock reaches the model's registers later
(section 6), and setup behind most outputs up to 2.06 ps, the late arcs'
own error (section 9). The late models were therefore optimistic in setup
too, and both models now take margins.

10.1 How the margins are made
-----------------------------

The model session of each corner writes both models to
``build/handoff/raw/`` as before. Make then times the flat block
(``build/handoff/driven/flat_SS.txt``) and the one-cell top of the models
as written (``driven/raw_SS.txt``) under the written functional SDC of
the same corner, with its driving cells. ``scripts/check_handoff_timing.tcl``
now gives each port's setup and hold slack on the rising and on the
falling data edge as well as the worst of the two. ``scripts/write_views.py
margin`` compares the slacks edge by edge. Where the model's slack of an
edge exceeds the block's less 0.1 ps, the tables of that edge are moved by
the difference plus 0.1 ps, as the following table gives, and the models
are written to ``build/handoff/``.

====================== ======================================= ================
Slack                  Tables moved                            Models
====================== ======================================= ================
setup at an input      rise or fall setup constraint, up       late and early
hold at an input       rise or fall hold constraint, up        late and early
setup behind an output rise or fall clock-to-output delay, up  late
hold behind an output  rise or fall clock-to-output delay,     early
                       down
====================== ======================================= ================

Every slack that takes a margin then reads 0.1 ps under the block's, and
the others keep their own pessimism. The guard of 0.1 ps is the tolerance
to which the written SDC times the block as sign-off does (section 4), so
at SS no model reads more slack than sign-off's own timing either. The
input arcs of the two models stay equal, so a late model read alone still
carries the hold margins. The setup of the reset ports, which sit under
max-delay bounds that ignore clock latency, takes no margin. The margin
record ``driven/margin_SS.txt`` (TT, FF) lists each port's two slacks on
each edge, their gap and its margin, and the comment of each model counts
the tables that carry one.

A first version sized one margin a port on the worse of its two edges.
Timed by hand by edge, its models left the other edge of some ports up to
0.28 ps optimistic (``tap_valid`` in hold, falling data, at SS and FF), so
the margins and the check now go by edge.

10.2 Check
----------

The new ``driven`` check times the final models' top under the written
functional SDC of each corner and compares each port's setup slack (late
model) and hold slack (early model) on each data edge with the flat
block's from the same ``driven/flat_SS.txt`` (TT, FF). It fails when a
model reads more slack than the block on any edge, and when it reads more
pessimistic than a bound. In hold the bound is the limit of section 4
(2 ps or 1% of the arc), because after the margins every early slack lies
0.1 ps under the block's, or lower only where the model as written was
already pessimistic (0.36 ps at most). In setup the bound is 10 ps,
because the late models keep the pessimism that the lumped load gives the
long AHB input nets, up to 6.41 ps on the falling edge of
``ahb_hwdata[30]`` at TT. 10 ps leaves room for another database and is
under 3.5% of the smallest port budget (296.4 ps, scan).

The agreement checks ``timing`` and ``hold`` add each edge's recorded
margin back to its slack through the model and take the worse edge, so
they still hold the models as written to the flat block under the model's
own constraints, port by port as before. ``hold`` now also compares
``rst_fabric_n``, whose hold is not under its max-delay bound and which
takes a hold margin. The ``sdc`` check reads the flat slacks under the
written SDC at SS from the same file as ``driven``.

10.3 Run
--------

Run handoff-5 made the views from the release 1.1 database of kit-eco-5,
read from another build folder through ``HANDOFF_DEF``, ``HANDOFF_GDS``
and ``KIT_DIR``, with an empty ``build/handoff``. ``make -j2 handoff``
took 508.6 s, of which the three flat sessions under the driving cells
took 115.8 s, 97.7 s and 97.7 s (SS, TT, FF). ``make -j2 check_handoff``
took 232.9 s, its three flat sessions under the model's constraints 111.3
to 116.6 s. Timing each edge adds two path searches a port. One flat
session at SS under the model's constraints took 91.0 s with them, alone
on the machine, against 73.3 s without them beside another session in a
rebuild of handoff-4. ``make -j2 check_handoff`` printed::

    PASS  timing: 303 ports at SS, TT, FF, setup and clock-to-output slacks within the limit without the
          margins, largest gap +2.21 ps at rec_data[70] (SS), rst_core_n rst_fabric_n under max-delay bounds
          not compared
    PASS  hold: 304 ports at SS, TT, FF, hold and early clock-to-output slacks within the limit without the
          margins, largest gap -1.29 ps at rec_data[70] (FF)
    PASS  driven: no model reads more slack than the flat block under the written SDC's driving cells at SS,
          TT, FF, on either data edge: setup gaps -6.41 ps (ahb_hwdata[30], TT) to -0.10 ps (ahb_hwdata[6],
          SS) over 1818 slacks; hold gaps -0.36 ps (rec_data[70], FF) to -0.10 ps (rec_data[56], SS) over
          1824 slacks
    check_handoff: all 11 checks passed

The other eight checks printed the lines of sections 4 and 9. The models
as written equal the committed ones of handoff-4 but for their comment.
The committed models' one-cell top was timed by hand with
``scripts/check_handoff_timing.tcl`` at each corner, and
``scripts/check_handoff.py`` run on it with margin records of zero failed
on 3,380 of the 3,642 edge slacks::

    FAIL  driven: TT ahb_hwdata[30]: hold slack of the fall edge 91.02 ps through the early model, 84.11 ps
          flat, +6.92 ps optimistic (and 3379 more)

The following table gives the gap of each port's worst slack under the
driving cells, through the model less the flat block, before (the models
as written, as in handoff-4) and after the margins. Positive gaps are
optimistic.

====== ========================= ===== ============ ================ ======== ================ =============
Corner Slack                     Ports Optimistic   Largest gap      Beyond   Smallest gap     Gaps after
                                       before       before (ps)      2 ps     before (ps)      (ps)
====== ========================= ===== ============ ================ ======== ================ =============
SS     hold at the inputs        131   131          +6.63            19       +0.06            -0.10
SS     setup at the inputs       130   115          +1.80            0        -4.79            -4.79..-0.10
SS     hold behind the outputs   173   173          +1.73            0        +0.62            -0.10
SS     setup behind the outputs  173   166          +2.06            8        -0.01            -0.10
TT     hold at the inputs        131   131          +6.92            17       +0.00            -0.10
TT     setup at the inputs       130   111          +1.29            0        -5.65            -5.65..-0.10
TT     hold behind the outputs   173   173          +1.20            0        +0.16            -0.10
TT     setup behind the outputs  173   136          +1.78            0        -0.03            -0.10
FF     hold at the inputs        131   124          +6.24            17       -0.03            -0.10
FF     setup at the inputs       130   110          +0.92            0        -5.22            -5.22..-0.10
FF     hold behind the outputs   173   161          +0.83            0        -0.36            -0.36..-0.10
FF     setup behind the outputs  173   163          +1.59            0        -0.01            -0.10
====== ========================= ===== ============ ================ ======== ================ =============

The following table gives the same by data edge, as the ``driven`` check
counts them.

====== ========================= ====== ============ ================ ================= ==============
Corner Slack                     Edge   Optimistic   Largest gap      Smallest gap      Gaps after
                                 slacks before       before (ps)      before (ps)       (ps)
====== ========================= ====== ============ ================ ================= ==============
SS     hold at the inputs        262    262          +6.63            +0.06             -0.10
SS     setup at the inputs       260    226          +1.80            -5.52             -5.52..-0.10
SS     hold behind the outputs   346    346          +1.73            +0.58             -0.10
SS     setup behind the outputs  346    333          +2.06            -0.01             -0.10
TT     hold at the inputs        262    262          +6.92            +0.00             -0.10
TT     setup at the inputs       260    221          +1.29            -6.41             -6.41..-0.10
TT     hold behind the outputs   346    346          +1.20            +0.04             -0.10
TT     setup behind the outputs  346    270          +1.78            -0.03             -0.10
FF     hold at the inputs        262    248          +6.24            -0.04             -0.10
FF     setup at the inputs       260    216          +0.92            -6.08             -6.08..-0.10
FF     hold behind the outputs   346    321          +0.83            -0.36             -0.36..-0.10
FF     setup behind the outputs  346    329          +1.69            -0.01             -0.10
====== ========================= ====== ============ ================ ================= ==============

The largest gaps before lie at ``ahb_hwdata[30]`` in hold at every
corner, at ``ahb_haddr[2]``, ``scan_in[7]`` and ``tap_data[5]`` in setup
at the inputs (SS, TT, FF), and at ``ahb_hreadyout``, ``rec_data[70]``,
``rec_data[105]``, ``rec_data[3]`` and ``rec_data[39]`` behind the
outputs. The inputs beyond 2 ps in hold are ``ahb_hwrite`` and
``ahb_hwdata[31:24]``, ``[22:15]``, with ``[14]`` and ``[12]`` at SS.

The following table gives the hold gap of each group of inputs before the
margins. After them every input reads -0.10 ps in hold at every corner.

=================== ===== =============== =============== ===============
Inputs              Ports SS (ps)         TT (ps)         FF (ps)
=================== ===== =============== =============== ===============
``ahb_haddr``       16    +0.19..+0.37    +0.06..+0.23    +0.01..+0.18
``ahb_hwdata``      32    +0.19..+6.63    +0.06..+6.92    +0.02..+6.24
``ahb_hwrite``      1     +6.07           +6.21           +5.48
``ahb_hready``,     6     +0.19..+0.29    +0.06..+0.12    +0.01..+0.05
``ahb_hsel``,
``ahb_hsize``,
``ahb_htrans[1]``
``rst_fabric_n``    1     +0.83           +0.53           +0.41
``tap_data``        64    +0.06..+1.00    +0.01..+0.81    -0.03..+0.79
``tap_valid``       1     +0.70           +0.56           +0.44
``tap_last``        1     +0.34           +0.23           +0.14
``rec_ready``       1     +0.74           +0.33           +0.32
``scan_in``         8     +0.06..+0.22    +0.00..+0.12    -0.03..+0.07
=================== ===== =============== =============== ===============

The following table gives the setup gap of the same groups before the
margins. After them each input reads -0.10 ps, or its own gap where that
was lower, which leaves ``ahb_hwdata`` down to -4.59 ps (FF) and
``ahb_hwrite`` at -4.79, -5.65 and -5.22 ps (SS, TT, FF).

=================== ===== =============== =============== ===============
Inputs              Ports SS (ps)         TT (ps)         FF (ps)
=================== ===== =============== =============== ===============
``ahb_haddr``       16    +1.65..+1.80    +1.12..+1.28    +0.76..+0.91
``ahb_hwdata``      32    -3.82..+1.80    -4.15..+1.28    -4.59..+0.91
``ahb_hwrite``      1     -4.79           -5.65           -5.22
``ahb_hready``,     6     +1.80           +1.26..+1.28    +0.90..+0.91
``ahb_hsel``,
``ahb_hsize``,
``ahb_htrans[1]``
``tap_data``        64    +0.69..+1.78    +0.49..+1.26    +0.25..+0.92
``tap_valid``       1     +1.29           +0.72           +0.46
``tap_last``        1     +1.52           +1.00           +0.69
``rec_ready``       1     +1.42           +0.97           +0.42
``scan_in``         8     +1.77..+1.78    +1.25..+1.29    +0.90..+0.92
=================== ===== =============== =============== ===============

Each port's slacks before are in ``build/handoff/driven/margin_SS.txt``
(TT, FF) and after in ``build/handoff/check/driven.txt``. The largest
margins are 6.73 ps, 7.02 ps and 6.34 ps in hold at ``ahb_hwdata[30]``
(falling data) and 1.90 ps, 1.39 ps and 1.02 ps in setup at the inputs
(SS, TT, FF), and 2.16 ps, 1.88 ps and 1.79 ps on the late and 1.83 ps,
1.30 ps and 0.93 ps on the early clock-to-output tables.

10.4 Faults
-----------

Three faults were added to ``tests/cases/bad_handoff.py``. Each finds the
port whose tables the margins moved furthest, against the model as
written in ``raw/``. ``make check_handoff_faults`` caught them, and the
nine of sections 5 and 8.4 again, in 350.8 s::

    caught  hold_margin_removed: FAIL  driven: FF ahb_hwdata[30]: hold slack of the fall edge 68.53 ps through
            the early model, 62.29 ps flat, +6.24 ps optimistic (and 1 more)
    caught  hold_lowered: FAIL  driven: TT ahb_hwdata[30]: hold slack of the fall edge 85.01 ps through the
            early model, 84.11 ps flat, +0.90 ps optimistic (and 1 more)
    caught  setup_margin_removed: FAIL  driven: SS rec_data[70]: setup slack of the rise edge 137.31 ps through
            the late model, 135.25 ps flat, +2.06 ps optimistic (and 1 more)

With the hold margin removed, the ``hold`` check failed too, by the
6.34 ps margin that the record gives and the model no longer holds. The
other two faults stay within the limit of the agreement checks and were
caught by ``driven`` alone.

10.5 Not checked
----------------

- The margins are made for the written SDC's ``BUFx2_ASAP7_75t_L`` on
  every input and 3 fF on every output. A stronger driving cell at the
  SoC was not timed.
- The flat block's slacks under the driving cells are timed once, in
  ``make handoff``, and the check reads the same files. It times the
  models again, not the block. At SS the ``sdc`` check holds those flat
  slacks to sign-off's own. At TT and FF nothing else does.
- A margin applied twice reads pessimistic only. The check finds it in
  hold where the margin exceeds 2 ps, and in setup only beyond 10 ps.
- The views of handoff-5 were made from release 1.1's database and not
  copied to ``views/``. Release 1.2's views come from handoff-7 (section
  11).

11. Release 1.2 views
=====================

Run handoff-7 made the views with ``make -j2 handoff check_handoff`` from
the threshold ECO's database thr-eco-4 (section 7 of the integration
notes) and copied them with ``make views``, in place of those of
handoff-6 on thr-eco-3, whose clock slew at the new flip-flops was over
the limit. The LEF and the pin order equal those of
release 1.1. The margins under the driving cells, the largest over the
inputs, are given in the following table.

====== ================== ================== ========================
Corner Setup, inputs      Hold, inputs       Hold behind outputs
====== ================== ================== ========================
SS     116, up to 1.90 ps 131, up to 6.73 ps 173 outputs
TT     111, up to 1.39 ps 131, up to 7.02 ps 173 outputs
FF     111, up to 1.13 ps 131, up to 6.34 ps 173 outputs
====== ================== ================== ========================

The check printed, among its lines::

    PASS  timing: 303 ports at SS, TT, FF, setup and clock-to-output slacks within the limit without the
          margins, largest gap +2.21 ps at rec_data[70] (SS)
    PASS  hold: 304 ports at SS, TT, FF, hold and early clock-to-output slacks within the limit without the
          margins, largest gap -1.29 ps at rec_data[70] (FF)
    PASS  driven: no model reads more slack than the flat block under the written SDC's driving cells at
          SS, TT, FF, on either data edge: setup gaps -6.41 ps (ahb_hwdata[30], TT) to -0.10 ps
          (ahb_hwdata[5], FF) over 1818 slacks; hold gaps -0.36 ps (rec_data[70], FF) to -0.10 ps
          (scan_out[0], SS) over 1824 slacks
    check_handoff: all 11 checks passed

The flat sessions under the driving cells took 95.8 to 105.1 s each, and
the model sessions 57.8 to 60.1 s, beside the clean-clone CI run ci-5.

12. Release 1.3 views
=====================

Run handoff-8 made the views with ``make -j2 handoff check_handoff`` from
the record ECO's database rec-eco-3 (section 8 of the integration notes)
and copied them with ``make views``. The LEF and the pin order equal those
of release 1.2. The margins under the driving cells, the largest over the
inputs, are given in the following table.

====== ================== ================== ========================
Corner Setup, inputs      Hold, inputs       Hold behind outputs
====== ================== ================== ========================
SS     117, up to 1.90 ps 131, up to 5.65 ps 173 outputs
TT     110, up to 1.37 ps 131, up to 5.90 ps 173 outputs
FF     110, up to 1.06 ps 131, up to 5.17 ps 173 outputs
====== ================== ================== ========================

The check printed, among its lines::

    PASS  hold: 304 ports at SS, TT, FF, hold and early clock-to-output slacks within the limit without the
          margins, largest gap -1.35 ps at rec_data[27] (FF)
    PASS  driven: no model reads more slack than the flat block under the written SDC's driving cells at
          SS, TT, FF, on either data edge: setup gaps -5.14 ps (ahb_hwdata[31], TT) to -0.10 ps
          (ahb_hwdata[16], SS) over 1818 slacks; hold gaps -0.42 ps (rec_data[27], FF) to -0.10 ps
          (rec_valid, SS) over 1824 slacks
    check_handoff: all 11 checks passed

Against release 1.2's committed models, 836 arcs moved by more than 2 ps
or 1% at SS, almost all because the base was placed and routed anew
around the spare cells (integration notes, section 8.4). The views were
made beside the threshold ECO's whole sign-off, so their session times are
not given.

13. Release 1.3 views on the mended base
========================================

Run handoff-9 made the views with ``make handoff check_handoff`` from the
record ECO's database on the base whose core view of the fabric reset
comes from a ``clk_fabric`` register (lay-5), and ``make views`` copied
them. The LEF and the pin order equal those of release 1.2. The margins
under the driving cells, the largest over the ports, are given in the
following table.

====== ================== =================== ========================
Corner Setup, inputs      Hold, inputs        Hold behind outputs
====== ================== =================== ========================
SS     103, up to 1.88 ps 131, up to 11.94 ps 173, up to 1.83 ps
TT     102, up to 1.36 ps 131, up to 10.31 ps 173, up to 1.28 ps
FF     102, up to 1.02 ps 114, up to 8.90 ps  165, up to 0.93 ps
====== ================== =================== ========================

The check printed, among its lines::

    PASS  timing: 304 ports at SS, TT, FF, setup and clock-to-output slacks within the limit without the
          margins, largest gap +2.31 ps at rec_data[39] (SS), rst_core_n under max-delay bounds not compared
    PASS  hold: 304 ports at SS, TT, FF, hold and early clock-to-output slacks within the limit without the
          margins, largest gap -1.27 ps at rec_data[39] (FF)
    FAIL  driven: SS ahb_hwdata[30]: setup slack of the fall edge 978.57 ps through the late model,
          989.98 ps flat, -11.41 ps beyond the pessimism bound of 10.00 ps (and 1 more)
    check_handoff: 1 of 11 checks failed

The other failing arc is the same edge at TT, 1,017.17 ps through the
model against 1,027.29 ps flat (-10.12 ps). The timing repair of the new
base replaced the port's input buffer by ``rebuffer7729``, a
``BUFx10_ASAP7_75t_L`` at x = 167.4 um, 72 um from the pin at
x = 239.6 um on the south edge. In rec-eco-3's layout the port's first
cell was a ``BUFx2`` 66 um away. The model puts the whole wire and the
large buffer's input as one load on the pin, so the written driving cell
is slower into it than into the block's wire. The same load gives the
port the largest hold margins, 11.94 ps at SS against 5.65 ps over all
inputs in handoff-8. The failure reads pessimistic only, and the views
were committed with it.

The following table gives the views against those of handoff-8.

================================================ ======================== ========================
Figure                                           handoff-8                handoff-9
================================================ ======================== ========================
``make check_handoff``                           11 of 11                 10 of 11, ``driven``
                                                                          failed
setup gaps under the driving cells               -5.14 ps                 -11.41 ps
                                                 (``ahb_hwdata[31]``, TT) (``ahb_hwdata[30]``, SS)
largest hold margin at SS                        5.65 ps                  11.94 ps
arcs moved against release 1.2, SS late model    836                      858, and 2 gone
================================================ ======================== ========================

Against handoff-8's views, 848 arcs moved by more than 2 ps or 1% at SS
(852 in the early model, 840 and 837 at TT, 831 and 833 at FF), because
the whole block was placed and routed anew, and the arcs of
``rst_fabric_n`` on ``clk_core`` are gone (integration notes, section
8.4). The driven failure is not mended. The flat sessions under the
driving cells took 128.5 to 148.6 s each, and the model sessions 67.0 to
87.1 s.

14. Release 1.3 views on the lay-9 layouts
==========================================

Run handoff-10 made the views with ``make handoff check_handoff`` from the
record ECO's database of lay-9 (section 8 of the integration notes). Its
spare cells stand where lay-5 placed them, and the record ECO was repaired
and routed again. ``make views`` copied them, so the committed views
under ``views/`` are those of handoff-10 and no longer those of handoff-9.
The LEF and the pin order equal those of release 1.2. The margins under
the driving cells, the largest over the ports, are given in the following
table.

====== ================== =================== ========================
Corner Setup, inputs      Hold, inputs        Hold behind outputs
====== ================== =================== ========================
SS     103, up to 1.88 ps 131, up to 11.93 ps 173, up to 1.83 ps
TT     102, up to 1.36 ps 131, up to 10.31 ps 173, up to 1.28 ps
FF     102, up to 1.03 ps 114, up to 8.90 ps  166, up to 0.93 ps
====== ================== =================== ========================

The check printed, among its lines::

    PASS  timing: 304 ports at SS, TT, FF, setup and clock-to-output slacks within the limit without the
          margins, largest gap +2.30 ps at rec_data[39] (SS), rst_core_n under max-delay bounds not compared
    PASS  hold: 304 ports at SS, TT, FF, hold and early clock-to-output slacks within the limit without the
          margins, largest gap -1.26 ps at rec_data[72] (FF)
    FAIL  driven: SS ahb_hwdata[30]: setup slack of the fall edge 975.63 ps through the late model,
          987.04 ps flat, -11.41 ps beyond the pessimism bound of 10.00 ps (and 1 more)
    check_handoff: 1 of 11 checks failed

The other failing arc is again the same edge at TT, 1,017.48 ps through
the model against 1,027.58 ps flat (-10.10 ps). The port's first cell is
still ``rebuffer7729`` at x = 167.4 um, so the cause is that of section
13. The failure reads pessimistic only, is not mended, and the views were
committed with it.

The following table gives the views against those of handoff-9.

================================================ ======================== ========================
Figure                                           handoff-9                handoff-10
================================================ ======================== ========================
``make check_handoff``                           10 of 11, ``driven``     10 of 11, ``driven``
                                                 failed                   failed
setup gaps under the driving cells               -11.41 ps                -11.41 ps
                                                 (``ahb_hwdata[30]``, SS) (``ahb_hwdata[30]``, SS)
largest hold margin at SS                        11.94 ps                 11.93 ps
spare cells that the record ECO reconnected      48, 20 of them ``BUFx4`` 45, 17 of them ``BUFx4``
arcs moved against release 1.2, SS late model    858, and 2 gone          862, and 2 gone
arcs moved against handoff-8, SS late model      848, and 2 gone          846, and 2 gone
================================================ ======================== ========================

Against handoff-9's views, 159 arcs moved by more than 2 ps or 1% in the
late model at SS (140 in the early model, 127 and 109 at TT, 93 and 85 at
FF), and no arc was added or lost. Of those at SS, 34 are on
``ahb_hrdata``, led by ``ahb_hrdata[0]``, whose path runs through the
record ECO's spare gates of the ``ID`` read path and is up to 51.6 ps
later. The other ``ahb_hrdata`` arcs moved by up to 14.1 ps and
``rec_data[31]`` is up to 17.9 ps earlier. Every other arc at SS moved by
at most 7.4 ps, and no clock tree path by more than 2 ps or 1% at any
corner. The integration notes give the port timing of these views (section
8.4). The flat sessions under the driving cells took 123.5 to 140.0 s
each, and the model sessions 69.4 to 78.7 s.
