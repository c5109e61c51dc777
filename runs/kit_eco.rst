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

8. Hold at the missed ends and frozen placement
===============================================

Run kit-eco-3, on the build of commit 64b8aba (route-12's layout), gave
the hold stage the option that repairs only the ends under the margin,
which the frozen ECO stage already uses. Before its repair the stage now
writes every end under the margin (``12_kit_hold_hold_ends.rpt``). One end
missed, at FF::

    u_ingest.beat_data[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  253.31  260.63    7.32 (MET)

and the stage added one hold buffer. Section 11 traces that end: it lay
under the margin on the frozen layout already, and the update raised it
by 0.9 ps. The following table compares the change count before and after
the option.

============================== ============ ============
Figure                         kit-eco-2    kit-eco-3
============================== ============ ============
barred instances replaced      2,361        2,361
barred instances left          0            0
added                          946          13
resized                        98           92
moved, not resized             0            0
other changes                  1,044        105
share of frozen instances      1.27%        0.13%
setup at SS, flow              +12.6 ps     +12.6 ps
hold at FF, flow               +10.4 ps     +8.4 ps
============================== ============ ============

The frozen table of ``signoff/aoa_eco.toml`` now keeps placement. Every
cell that the ECO does not change is locked while the legalizer runs, but
a resized cell that is wider than its old one overlaps a neighbour and is
moved. Run kit-eco-3 resized and moved 26 such cells, from 0.054 to
1.9 um, among them five hold buffers that setup repair made BUFx2 or
BUFx3. They are listed under ``except`` in ``signoff/aoa_eco.except.toml``,
which ``make eco_except`` writes from the two DEFs with
``scripts/check_eco.py``. ``make check_eco`` fails when a cell moved that
the ECO did not replace or resize, and when the committed list differs
from the ECO's. Both were seen to fail: the planted fault ``moved`` of
``make check_eco_faults``, and a copy of the list without its last name::

    caught  moved: FAIL  placement: 1 cells moved that the ECO did not replace or resize
    FAIL  except: /tmp/bad_except.toml differs from the ECO's moved cells, run make eco_except

9. Sign-off of the ECO
======================

Run signoff-8, ``signoff run signoff/aoa_eco.toml --record`` on kit-eco-3
(43 minutes), passed 28 checks and failed one, ``frozen``, before the
exceptions above were written::

    FAIL  frozen       8 of 9 items passed, 557 s
            fail placement: 26 changes: hold14639 (was 236.466 105.57 R180, is 236.412 105.57 R180), ...
    SIGNOFF FAIL aoa_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

With the exceptions, ``signoff run --only frozen`` on the same build passed
10 of 10 items (``placement: frozen.except allows 26 changes``). The
following table compares the ECO's sign-off figures with the frozen
block's (signoff-7). Every figure rests on the derated typical SRAM views
and is an estimate.

=================================== ======================== ========================
Figure                              Frozen block, signoff-7  ECO, signoff-8
=================================== ======================== ========================
setup at SS, TT, FF                 +34.5, +140.9, +187.7 ps +19.9, +141.3, +194.6 ps
hold at SS, TT, FF                  +24.1, +13.2, +3.9 ps    +22.8, +13.6, +8.2 ps
worst hold end                      ``tap_data[20]``         ``u_lane[6]`` scan input
shift mode setup at SS              +0.63 ns                 +0.53 ns
port registers from the mean        27.7 ps                  29.8 ps (limit 37.05 ps)
clock slew at TT                    32.6 ps                  33.8 ps
worst slew at SS                    254.4 ps                 249.7 ps
static IR drop, VDD and VSS         2.29%, 2.22%             2.31%, 2.25%
power on the workload, TT           115.4 mW                 115.8 mW
wire capacitance                    174.5 pF                 190.2 pF
SLVT share (``check_routed``)       5.2%                     2.1%
cells resized, added, moved         n/a                      2,453, 13, 26
router violations, DRC, LVS         0, clean, clean          0, clean, clean
=================================== ======================== ========================

The setup figures at TT and FF include the output paths, which sign-off
counts in its figure. The SLVT share fell because 2,361 SLVT cells below x1
became LVT. Mutants gave 93.3% and 80% against 96.7% and 85% in signoff-7,
from the command's own draw, above the bars of 85% and 70%.

10. Wide macro paths
====================

Three groups of paths take a RAM's read word across the block in one cycle
(specification, section 6.2), and their long routes take the raised wire
capacitance first. The following table gives their start and end points
by netlist name, with the RTL signal that joins them and the number of
pins of each side. The tap broadcast word is selected from the tap RAMs'
outputs by the ``sample_select`` register, so both start that group. The
coefficient bus starts at the RAMs alone, without the ``select``
registers of ``u_coef_path``.

=============== ================================================== ================= ==============================================
Group           Starts                                             Through           Ends
=============== ================================================== ================= ==============================================
coefficient bus ``u_steer_store.u_steer_ram[*].u_steer_ram.u_ram`` ``bank_data``     ``u_lane[*].u_lane.operand_coef_re[*]`` and
                (8)                                                (``u_coef_path``) ``operand_coef_im[*]`` (320)
tap broadcast   ``u_tap_path.u_tap_ram[*].u_tap_ram.u_ram`` and    ``tap_sample``    ``u_lane[*].u_lane.operand_tap_re[*]`` and
                ``u_tap_path.sample_select[*]`` (40)                                 ``operand_tap_im[*]`` (320)
map read        ``u_power.u_map_ram[*].u_map_ram.u_ram`` (8)       ``peak_rd_data``  ``u_peak.word[*]``, ahead of the compare (256)
=============== ================================================== ================= ==============================================

``make risk_paths`` runs ``scripts/risk_paths.tcl`` in openroad on a
routed DEF with a kit folder and its extraction rules. The session
extracts the wires, reads the functional constraints after the parasitics
as sign-off does, and gives the worst setup slack of each group at SS, its
worst path and the routed length by layer of every net on that path, read
from the DEF's wires. Run risk-1 timed three states of the build of commit
64b8aba. Each state was extracted by the script, and the frozen and
updated states were timed again from their SPEFs (``RISK_SPEF``) after a
fault in the report step had ended their first sessions.

- frozen kit: the frozen DEF with the installed Liberty and rules
  (``make risk_paths``);
- updated kit before repair: the frozen DEF with ``build/kit``, barred
  cells still in place (``RISK_NAME=updated RISK_KIT=build/kit``);
- after the ECO: ``build/aoa_eco/final/aoa_top.def`` with ``build/kit``
  (``RISK_NAME=eco``).

The following table gives the worst slack of each group on the frozen
kit, on the updated kit before repair and after the ECO, and the longest
net of its worst path, with the share of that net's routed length on each
layer. The worst path of each group joins the same pins in the three
states.

=============== =========== ============ ======== =================== =========== ==== ==== ==== ==== ==== ====
Group           Frozen (ps) Updated (ps) ECO (ps) Longest net         Length (um) M2 % M3 % M4 % M5 % M6 % M7 %
=============== =========== ============ ======== =================== =========== ==== ==== ==== ==== ==== ====
coefficient bus +86.8       +60.3        +49.7    ``_2175_``          168.9       5.9  47.2 18.2 18.0 10.6 0.0
tap broadcast   +103.1      +87.3        +62.7    ``net11719``        84.9        1.0  16.7 5.8  75.9 0.6  0.0
map read        +112.0      +89.6        +70.6    ``u_power._02725_`` 147.0       9.7  57.1 17.2 11.4 2.3  2.2
=============== =========== ============ ======== =================== =========== ==== ==== ==== ==== ==== ====

The worst paths start at ``rd_out[209]`` of steering RAM 4, ``rd_out[61]``
of tap RAM 0 and ``rd_out[17]`` of map RAM 0, and end at
``u_lane[17].u_lane.operand_coef_re[1]``,
``u_lane[17].u_lane.operand_tap_im[5]`` and ``u_peak.word[17]``. The
longest nets of the coefficient and map paths are the RAM output nets. The
map read net is 146.7 um after the ECO, with the same shares to within a
point.

The frozen figures equal those of the frozen layout's sign-off at SS to
0.1 ps, and the session's SPEF of the frozen DEF is that of sign-off. The
raised capacitance alone costs 26.5, 15.8 and 22.4 ps. On the coefficient
path the RAM clock pin arrives 7.5 ps later and the capture clock 6.8 ps
later, while the data path from ``rd_out`` grows by 26.0 ps, 10.7 ps of it
across the RAM output net and the first gate of the bank select. The ECO
costs 10.6, 24.6 and 19.0 ps more, because the SLVT cells below x1 on
these paths took their LVT twins (NAND3xp33 on the coefficient path,
NAND4xp25 and NOR3xp33 on the tap path, NAND2xp5 on the map path). Setup
repair left the paths alone, since they stayed above its 10 ps margin. The
coefficient path after the ECO reads::

    393.5 ^ u_steer_store.u_steer_ram[4].u_steer_ram.u_ram/clk (fakeram7_64x256)
    633.3 v u_steer_store.u_steer_ram[4].u_steer_ram.u_ram/rd_out[209] (fakeram7_64x256)
    771.2 ^ u_coef_path._1600_/Y (AOI22xp5_ASAP7_75t_L)
    814.5 v u_coef_path._1602_/Y (NAND3xp33_ASAP7_75t_L)
    896.9 ^ rebuffer12153/Y (INVx1_ASAP7_75t_SL)
    981.3 v rebuffer12154/Y (INVx1_ASAP7_75t_SL)
    991.6 v u_lane[17].u_lane.operand_coef_re[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1041.3   data required time
     49.7   slack (MET)

The longest nets are not mainly M4 to M6 routes. The RAM output nets of
the coefficient and map paths run 47% and 57% of their length on M3,
which takes the larger 12% factor, and only the tap broadcast net runs
mostly on M5. After the ECO every group keeps at least 49.7 ps at SS.

The ECO stages time the layout with their own SPEF, which reads these
paths lower. Read with the hold step's ``build/kit_eco/12_kit_hold.spef``
(``RISK_NAME=eco_stage_spef RISK_SPEF=build/kit_eco/12_kit_hold.spef``),
the groups give +31.9, +58.1 and +53.8 ps after the ECO. That extraction
puts 39.4 fF on ``_2175_`` where the session's puts 37.0 fF, and a
session of the layout tool on the frozen DEF with the installed rules,
which was not kept, put 35.8 fF against sign-off's 33.6 fF. The gap of
about 6.5% is thus the extractor's and not the update's. With the stage's
SPEF the design's worst setup at SS reads +12.6 ps, the stages' own
figure, and with the session's extraction +19.9 ps, so the difference
between the flow's and sign-off's setup figures lies in the extraction.

Not run: these groups at TT and FF, their hold, and sign-off on the
updated states.

11. Tap input hold end
======================

The hold step of the kit ECO on the build of commit 64b8aba found one end
under the 8 ps margin at FF, and one hold buffer (``hold20916``, HB1xp67)
raised it::

    u_ingest.beat_data[20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  253.31  260.63    7.32 (MET)

The end captures ``tap_data[20]`` through the input buffer ``input11026``
(HB2xp67, LVT) and ``remap20888`` (AO22x1, LVT). Its minimum input delay
of 0 counts from the port reference, the register clock pin that the
constraints take as nearest the mean ``clk_core`` arrival when they are
read.

``make hold_end`` runs ``scripts/hold_end.tcl`` on a DEF at one corner in
a session of its own, as sign-off times each corner. It gives the end's
path with its clock arrivals and port reference, and every end under the
margin. Run hold-end-1 took three states at FF and SS
(``HOLD_CORNER``), each with parasitics extracted in openroad with its
kit's rules:

- the frozen DEF with the installed kit (``HOLD_SPEF=build/risk/frozen.spef``,
  from run risk-1);
- the setup step's ``build/kit_eco/11_kit_setup.def`` with ``build/kit``,
  extracted at FF and read again at SS;
- the ECO's DEF with ``build/kit`` (``HOLD_SPEF=build/risk/eco.spef``, from
  run risk-1).

The update did not cost this end its slack. On the frozen layout it reads
+3.92 ps at FF, the worst hold of the frozen sign-off, so it lay under the
ECO's margin before the update. The frozen flow's last report read every
end above the margin (route-12, +8.3 ps), and its ``flow/eco.tcl`` reads
the constraints before the parasitics (section 4.2). A session of
``scripts/hold_end.tcl`` with the two reads swapped, which was not kept,
put the reference on ``u_peak.ue_id[0]``, 7.2 ps later than
``u_lane[13].u_lane.operand_tap_im[5]``, which sign-off takes, and read
the end at +11.1 ps. The kit ECO reads the parasitics first, so its hold
step found the end.

On the updated kit after the setup step the end reads +4.78 ps, 0.9 ps more
than before. No cell on the data path or on either clock path changed, and
the path holds no barred cell. The raised capacitance delays the capture
clock by 4.7 ps through the same buffers and the data path by 1.3 ps, most
of it in ``input11026``. The reference moves to
``u_lane[2].u_lane.product_re_re[8]``, 4.3 ps later, with the mean arrival.

The following table compares the end at FF in the three states, and the
ends under the 8 ps margin at both corners.

=================================== ============ ================= =============
Figure                              Frozen kit   Updated kit,      After the ECO
                                                 after setup step
=================================== ============ ================= =============
mean register arrival at FF (ps)    224.9        229.5             229.5
port reference, early (ps)          208.2        212.5             212.5
capture clock, late (ps)            237.9        242.6             242.6
data path from the reference (ps)   46.9         48.2              58.3
library hold time (ps)              5.27         5.30              5.25
hold slack at FF (ps)               +3.92        +4.78             +14.98
ends under 8 ps at FF               2            1                 0
ends under 8 ps at SS               0            0                 0
worst hold at FF (ps)               +3.92        +4.78             +8.21
worst hold at SS (ps)               +24.12       +22.77            +22.77
=================================== ============ ================= =============

The second end under the margin on the frozen layout is the write data of
map RAM 4 from ``u_power.line[231]`` (+6.18 ps), which rose above the
margin on the updated kit.

The ECO's own reports read the end higher, +5.62 ps in the setup step and
+7.32 ps in the hold step, because both load SS and FF in one session,
where the reference is the register nearest the mean at both corners at
once, and time the layout with the stage's own extraction. Read at FF
alone with the setup step's SPEF
(``HOLD_SPEF=build/kit_eco/11_kit_setup.spef``), the end gives +6.00 ps.
In every view this end was the only one under the margin after the update,
so the one buffer was the whole repair.

Not run: the end at TT and the scan shift mode. Sign-off's own hold
check on the ECO's layout (signoff-8, section 9) found every end at or
above +8.2 ps at FF.

12. Not checked
===============

- Sign-off does not judge ``dont_use``, so the change count alone finds a
  barred cell left in the layout.
- The IR line of ``scripts/check_floorplan.tcl`` on the ECO
  (``make check_routed_eco``) reads the frozen floorplan's IR estimate,
  which the ECO does not redo; sign-off's IR check judges the ECO.
- The AOI333 and OAI333 split was tried only on a planted copy, since the
  design holds none (section 5).
