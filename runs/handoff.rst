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

- The model has one clock-to-output arc for each output, from the late
  path. At SS the outputs' hold slacks read 55 ps to 365 ps higher through
  the model than on the flat block, so hold at the SoC's registers behind
  the block's outputs must be timed with the netlist and SPEF, not with the
  model.
- Under the written SDC's driving cells, 7 inputs miss the check's limit
  (section 4), by up to 4.2 ps on the pessimistic side.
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
- Only the SS model is compared with the flat block. The TT and FF models
  are made the same way and were not compared. No model is made for the
  shift mode.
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
