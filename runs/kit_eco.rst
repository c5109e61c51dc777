=====================================
Kit Update ECO
=====================================

The kit update of the specification, section 7, is taken as a scripted ECO
on the frozen routed database. Run kit-eco-1 tried the scripts on the
16-lane routed database of run route-5 (38,412 um2, hold +10.7 ps at FF),
the layout that signoff-3 passed, before the 20-lane database is built.
Timing rests on the derated typical SRAM views, so every slack here is an
estimate.

1. Updated kit
==============

``make kit`` runs ``scripts/kit_update.py``, which builds ``build/kit`` as
an overlay of the installed ASAP7 platform. Every entry is linked to the
installed one except three: the Liberty copies that hold a barred cell, the
router's layer RC (``setRC.tcl``) and the extraction rules
(``rcx_patterns.rules``). The installed kit is read and never written.

The kit has six SLVT drives below x1 (xp2, xp25, xp33, xp5, xp67 and
xp75), in 61 SLVT cells, AOI333xp33 and OAI333xp33 among them. With those
two in the L, R and SRAM flavours as well, 67 cells are barred. Each is marked ``dont_use`` in its
Liberty copies at SS, TT and FF rather than removed, because the frozen
synthesized netlist, against which the ECO's netlist is proved equal,
holds them. The barred cells are listed in ``build/kit/banned_cells.txt``.
Fill cells are not barred, because they have no drive, so FILLERxp5 of the
SLVT flavour still fills rows beside SLVT cells.

The following table gives some figures of the installed and the updated
kit, as the script printed them. The rules rows are the fringe term of the
first row of a table, in the file's own units. Resistance, the M8 and M9
tables and the resistance tables of every layer are unchanged.

================================= ============ ============ =======
Figure                            Installed    Updated      Ratio
================================= ============ ============ =======
layer RC M2 (fF/um)               0.18454      0.20669      1.120
layer RC M3 (fF/um)               0.15396      0.17243      1.120
layer RC M4 (fF/um)               0.18943      0.20459      1.080
layer RC M7 (fF/um)               0.14703      0.15879      1.080
wire RC, signal average (fF/um)   0.17332      0.19412      1.120
rules, Metal 2 OVER 1             1.8869e-05   2.1134e-05   1.120
rules, Metal 5 OVER 4             2.3924e-05   2.5838e-05   1.080
================================= ============ ============ =======

The averaged ``set_wire_rc`` values serve placement estimates only. They
take the larger factor, 1.12, so that they never read lighter than a layer.

2. ECO stage
============

``eco/kit_eco.tcl`` runs twice on the layout tool, as two stages of
``make kit_eco``, with SS and FF loaded in each session.

1. ``11_kit_setup`` reads the start database (``KIT_ECO_START``, by default
   the flow's ``10_eco.odb``) with the updated Liberty, layer RC and rules.
   Each SLVT cell below x1 takes its LVT twin, which has the same drive,
   footprint and pins, so its wires stay. Each AOI333 or OAI333 becomes
   AO333x1 or OA333x1 with an INVx1 of the same flavour, named
   ``NAME_kit_inv``, and is placed and routed before extraction. The stage
   then repairs slew, capacitance and setup (10 ps margin), locks every
   unchanged cell, legalizes the rest, unroutes the nets of every new,
   resized or moved cell and routes them incrementally.
2. ``12_kit_hold`` extracts that result, repairs hold to the flow's 8 ps
   margin only if some end misses it, routes the changed nets, fills the
   rows and writes ``build/aoa_eco/final`` (database, DEF, netlist).
   ``make kit_eco_gds`` streams the GDS from the DEF.

The trial ran ``make kit_eco check_eco kit_eco_gds check_eco_faults`` with
``KIT_ECO_START`` and ``FROZEN_DEF`` naming route-5's ``10_eco.odb`` and
final DEF, and the sign-off subsets with ``-D frozen=`` naming route-5's
build folder.

The following table gives the run times on four threads.

============================ ========== ===========
Step                         Time (s)   Peak (GB)
============================ ========== ===========
kit build                    36.9       under 0.1
11_kit_setup                 76.5       2.3
12_kit_hold                  35.7       1.7
GDS                          27.9       1.0
change count                 4.6        0.1
============================ ========== ===========

The sign-off subsets took 1,036 s (3.4 GB) for the timing and frozen
checks and 567 s (6.8 GB) for equiv, structure and routing. A second run of
both stages from the same start wrote the same DEF.

3. Results
==========

The setup stage found the updated kit's cost at once. With the barred cells
replaced and the raised capacitance extracted, 45 endpoints missed setup at
SS by the 10 ps margin (WNS -17.5 ps, TNS -475.5 ps). The report before the
repair reads::

    SS  worst setup slack  -17.5 ps, worst hold slack   24.7 ps
    FF  worst setup slack  169.9 ps, worst hold slack   10.7 ps

Slew repair resized 17 cells and put 7 buffers on 6 nets, and setup repair
resized 73 cells (36 of them to the other flavour). After routing, two ends
missed the 8 ps hold margin (worst +1.0 ps at FF and +5.5 ps at SS), and
hold repair added 100 buffers and resized 30 cells, most of them on ends
that met the margin narrowly. The change
count reads::

    frozen instances                69396   (fill left out)
    barred before                    1021
    replaced                         1021   (0 inverters beside split AOI333/OAI333)
    barred left                         0
    added                             107
    removed                             0
    resized                            98
    moved                               1
    other changes                     206   (0.30% of frozen instances, limit 5%)
    PASS  no barred cell left, other changes within the limit

The following table compares the frozen layout with the ECO's. The flow's
figures come from the stage reports, sign-off's from
``signoff run signoff/aoa_eco.toml --only frozen,corners,parasitics,slack,electrical,clocks``
and ``--only equiv,structure,routing``.

=============================== ================== ================== ================
Figure                          Frozen (signoff-3) Updated kit, twins After the ECO
=============================== ================== ================== ================
barred instances                1021               0                  0
other instances changed         none               none               206 (0.30%)
setup slack SS, flow            +59.6 ps           -17.5 ps           +11.4 ps
hold slack FF, flow             +10.7 ps           +10.7 ps           +10.7 ps
setup slack SS, sign-off        +64.4 ps           not run            +18.7 ps
hold slack FF, sign-off         +10.7 ps           not run            +10.7 ps
hold slack TT, sign-off         +15.5 ps           not run            +15.7 ps
SLVT share                      2.7%               1.1%               1.2%
router violations               0                  not routed         0
=============================== ================== ================== ================

The frozen layout's flow figure at SS comes from a session that read the
route-5 database with the installed kit and its constraints before its
parasitics. Sign-off passed frozen (8 of 8 items), corners, parasitics,
slack (45 of 45), electrical, clocks, equiv, structure and routing, and
printed::

    figures: period_ns=0.741 setup_slack_ns=0.018662 hold_slack_ns=0.010681

The routed checks of ``scripts/check_floorplan.tcl`` passed on the ECO's
DEF too (keep-out, layers, routes, pins, supply, scan, SLVT share).

4. Failed attempts
==================

4.1 Hold at FF alone
--------------------

The first hold stage loaded FF alone, as the frozen hold ECO does. No end
missed the margin (worst +9.0 ps), but the repair also buffered 133 ends
that met it narrowly, 114 buffers in all. One of them sat after
``u_lane[1].u_lane.complex_first`` on the accumulator path of lane 1, and
sign-off failed setup at SS::

    fail setup/func/SS: -0.03477 ns (at least 0), u_lane[1].u_lane.complex_first$_DFF_P_/QN to
         u_lane[1].u_lane.accumulator_q[22]$_DFF_P_/D; 10 of 23071 endpoints miss, by 0.1885 ns in all

The hold stage now loads SS with FF, so that hold repair keeps setup, and
repairs only when some end misses the margin.

4.2 Port budget read before the parasitics
------------------------------------------

With hold repair skipped, sign-off failed hold at FF by 1.2 ps on the scan
input, where the flow read +9.9 ps::

    fail hold/func/FF: -0.001203 ns (at least 0), scan_in[0] to u_ingest.wr_data[63]$_DFF_P_/SI

The input delays count from the register nearest the mean clock arrival,
chosen when the constraints are read. Read before the parasitics, that
register's early arrival was 208.7 ps. Read after them it was 196.1 ps,
against sign-off's 197.4 ps, and the path read +0.2 ps. The stages now read
the parasitics, then the constraints, then the parasitics again.
``flow/eco.tcl`` of the frozen flow reads the constraints first too.

5. AOI333 and OAI333
====================

The 16-lane design holds no AOI333 or OAI333, so the split was tried on a
scratch copy of the same database in which two AOI33 cells had become
AOI333 with the third group tied low and two OAI33 cells OAI333 with it
tied high. The ECO split all four, routed with no violation and changed
206 other instances (0.30%). ``signoff run --only equiv`` proved that
result equal to the frozen synthesized netlist (6 of 6 items). The scratch
copy is not part of the project.

6. Change count check
=====================

``make check_eco_faults`` writes two faulty copies of the ECO's DEF with
``tests/cases/bad_eco_def.py`` and requires the change count to fail on
each. Both were caught::

    caught  barred: FAIL  barred: 1 instances of barred cells left, first hold11349 (HB2xp67_ASAP7_75t_SL)
    caught  changes: FAIL  changes: 3682 other instances changed, 5.31% of 69396, limit 5%

7. On the 20-lane database
==========================

Run kit-eco-2 took the scripts to the routed 20-lane database of the
build that signoff-5 judged (commit ed29e36, netlist fca14477), with
``make kit kit_eco check_eco check_eco_faults`` and the start database and
frozen DEF copied out of that build. The setup stage needed one change:
the layout stages now load one corner a session, so the ECO names its own
pair of corners (SS and FF) instead of the flow's former list. The
change count gave the following::

    frozen instances                82134   (fill left out)
    barred before                    2361
    replaced                         2361   (0 inverters beside split AOI333/OAI333)
    barred left                         0
    added                             946
    removed                             0
    resized                            98
    moved                               0
    other changes                    1044   (1.27% of frozen instances, limit 5%)
    PASS  no barred cell left, other changes within the limit

Most barred instances are SLVT hold buffers below x1 that the flow's hold
repair placed. The flow's figures were the following.

================================ ============ ============
Figure                           Setup at SS  Hold at FF
================================ ============ ============
before the ECO, updated kit      -59.3 ps     +5.6 ps
after the setup stage and hold   +12.6 ps     +10.4 ps
================================ ============ ============

The hold stage added 940 hold buffers, because the worst end lay under
the 8 ps margin and the stage's repair also pads ends that meet it. Both
planted faults were caught again (1 barred instance left; 6.33% changed).

8. Not checked
==============

- The whole sign-off of ``signoff/aoa_eco.toml`` was not run. Checks not
  run on the ECO: lock, design, bench, coverage, mutants, gatesim, size,
  rtl, crossings, placement, macros, grid, antenna, power, ir, drc, lvs,
  sdc, constrained, exceptions, goals and record.
- Sign-off does not judge ``dont_use``, so the change count alone finds a
  barred cell left in the layout.
- ``[frozen]`` keeps no placement, because the legalizer moves a resized
  cell that grew (9 such moves in the first trial). The change count
  holds those moves.
- The IR line of ``scripts/check_floorplan.tcl`` reads the frozen
  floorplan's IR estimate, which the ECO does not redo.
- The whole sign-off of the ECO on the 20-lane database (kit-eco-2) was
  not run; its figures are the flow's own, with SS and FF loaded together.
