=====================================
Hold Repair by Corner
=====================================

From the clock tree on, every layout session times one corner, as
sign-off does, so that the port budgets take their reference register
from that corner's own tree. A stage saves its work, clears the session
and loads the design again at the next corner. The clock tree stage
repairs setup and hold at SS and then hold at FF. The global route stage
repairs at SS, then hold at FF, then slews and setup once more at SS with
the delay cells held. The detailed route stage reports SS, TT and FF in a
session each, and the ECO stage (stage 10) repairs hold at FF. Slacks
rest on the derated typical SRAM views and are estimates.

1. Cause
========

With SS and FF loaded in one session, the port budgets' reference
register was chosen to suit both corners at once, and at FF it stood
19 ps from the register that sign-off chooses with FF alone
(``hold_eco.rst``). The flow's hold repair at FF timed the input ports
against it, and the ECO on the routed design then had to catch what it
missed.

2. Sessions
===========

Each session reads the wires' parasitics before the constraints, so that
the reference register is chosen from the tree as the wires delay it, and
again after them. On the routed design the way the parasitics come in
matters as well. With the SPEF read from the file, the reference register
of ``scan_in[6]`` read 181.8 ps at FF and its hold +2.3 ps. With the wires
extracted in the session, as the ECO stage has always done, they read
172.6 ps and -6.9 ps. The ECO's way matched sign-off within 2 ps in
``hold_eco.rst``, so the detailed route stage's reports now extract in
each session too. The cause of the difference was not found.

3. ECO hold buffers
===================

The ECO of route-5 added 955 hold buffers although only three endpoints
were under its 8 ps margin. The tool's hold repair also
pads ends that already meet the margin, unless told otherwise. On the
routed database of route-10, which had 8 ends under 8 ps, repairs at
several margins gave the following counts.

================================== ============= ============ ==============
ECO repair on route-10's database  Hold buffers  Resized      Worst FF hold
================================== ============= ============ ==============
margin 8 ps, the tool's default    1,161         26           +10.5 ps
margin 4 ps                        321           17           +7.0 ps
margin 0 ps                        121           11           +2.5 ps
margin -0.5 ps (no padding)        0             1            +2.8 ps
margin 8 ps, ends under it only    8             1            +8.3 ps
================================== ============= ============ ==============

The ECO stage now passes the tool's option for the last row, which
``tools/tools.mk`` sets as ``HOLD_REPAIR_OPTIONS``; without it the stage
repairs as before. The flow's own hold repairs still pad.

The following table gives the ECO of each routed run.

======== ================================ ============ =========== ======== =========
Run      Flow hold repair                 Ends under   Worst FF    ECO      Resized
                                          8 ps         hold before buffers
======== ================================ ============ =========== ======== =========
route-5  SS and FF in one session          3            +3.1 ps     955      18
route-10 one corner a session              8            -6.9 ps     1,161    26
route-11 one corner a session, ECO on      3            +4.6 ps     3        0
         the ends under its margin
======== ================================ ============ =========== ======== =========

After the ECO of route-11 the worst hold at FF is +8.3 ps in the flow's
session and +3.9 ps in signoff-4, on the input path from ``tap_data[20]``
to ``u_ingest.beat_data[20]``. Sign-off's reference register for the tap
inputs arrives 4 ps earlier than the flow's there.

4. Setup at SS
==============

A session at FF sees no setup at SS. In route-10 the fast corner's hold
repair put five delay cells on a peak unit compare path (``u_peak.word``
to ``u_peak.group_value``), which then missed setup by 19.8 ps after
detailed routing. The global route stage now repairs setup at SS once
more at its end, with every delay cell held in place, and route-11 met
setup at every corner.

The following table gives the worst slacks of the routed design before
the ECO, each corner timed in a session of its own with extracted wires.

======== ============ ============ ============ ============ ============ ============
Run      Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
======== ============ ============ ============ ============ ============ ============
route-10 -19.8 ps     not read     not read     not read     not read     not read
route-11 +23.0 ps     +112.9 ps    +177.1 ps    +20.0 ps     +9.7 ps      +4.6 ps
======== ============ ============ ============ ============ ============ ============

Run signoff-4 timed route-11 after its ECO at +34.5 ps, +140.9 ps and
+187.7 ps for setup (output paths at TT and FF included) and +24.1 ps,
+13.2 ps and +3.9 ps for hold, at SS, TT and FF. Its slack, clocks and
electrical checks passed, the port registers of ``clk_core`` lying within
27.8 ps of the mean against 37.05 ps allowed.

5. RAM clock lead
=================

The clock tree stage moves each RAM's clock gate up the tree until its
RAM leads the registers' mean arrival by about 60 ps at SS. At 20 lanes
the gates were hung on trunk nets far from their wires, which stretched
those nets: registers of three lanes, the ingest and the tap path then
arrived 58 ps to 75 ps after the mean, where no register had been more
than 21 ps late straight after the tree, and the port register check
stopped the stage. A gate now
moves only onto a net whose pins lie within 10 um of it. On route-11 the
RAMs lead the mean by -5.6 ps to +113.9 ps at SS, ten of the 24 by less
than 6 ps, and hold repair covers those RAMs' inputs.

6. Port reference at FF
=======================

The port budgets take as reference the register whose clock arrival lies
nearest the mean at the moment the constraints are read, and keep it when
the parasitics change later. Read before any parasitics, the tree's
arrivals carry no wire delay, the mean of ``clk_core`` reads 144.7 ps in
place of 224.9 ps at FF, and another register is chosen. The ECO stage
(``flow/eco.tcl``) extracts, reads the constraints and only then reads its
SPEF. In openroad ``extract_parasitics`` alone leaves the timer without
wire parasitics, so that order chooses as if the constraints came first.

This was checked on the frozen routed DEF that signoff-7 judged, by
``make port_reference`` (``scripts/port_reference.tcl``), in one FF session
for each order, with sign-off's FF SPEF and with the session's own
extraction. Read after the constraints, the reference is
``u_peak.ue_id[0]``, whose early arrival with the wires is 7.2 ps later
than that of sign-off's ``u_lane[13].u_lane.operand_tap_im[5]``, and every
tap input gains the same 7.2 ps of hold::

    clk_core    at choice    u_peak.ue_id[0]$_SDFFE_PP0P_/CLK                             134.2     155.1     144.7      -0.0
    clk_core    final        u_peak.ue_id[0]$_SDFFE_PP0P_/CLK                             215.4     247.8     224.9       6.7
      tap_data[20]        11.1 ps  tap_data[20] to u_ingest.beat_data[20]$_DFFE_PP_/D

Read before the constraints, as sign-off reads them, the session chooses
sign-off's register and repeats its hold report of ``tap_data[20]`` line
for line::

    clk_core    final        u_lane[13].u_lane.operand_tap_im[5]$_DFF_P_/CLK              208.2     241.6     224.9       0.0
      tap_data[20]         3.9 ps  tap_data[20] to u_ingest.beat_data[20]$_DFFE_PP_/D

The following table gives the four sessions beside signoff-7. The offset
is the reference's arrival, midway between early and late, less the mean
of the registers, both with the wires timed.

================================= ============================ ========== ======== ==========
Session at FF                     Reference of ``clk_core``    Early (ps) Offset   Tap hold
                                                                          (ps)     (ps)
================================= ============================ ========== ======== ==========
sign-off SPEF, constraints first  ``u_peak.ue_id[0]``          215.4      +6.7     +11.1
own extraction, constraints first ``u_peak.ue_id[0]``          215.4      +6.7     +11.1
sign-off SPEF, parasitics first   ``u_lane[13].u_lane.``       208.2      0.0      +3.9
                                  ``operand_tap_im[5]``
own extraction, parasitics first  as above                     208.2      0.0      +3.9
signoff-7                         as above                     208.2      not read +3.9
================================= ============================ ========== ======== ==========

The tap hold is that of ``tap_data[20]``, the worst tap input in every
session. The reference of ``clk_fabric`` moves as well, to
``u_cdc.fab_status_aborts[0]`` in place of ``u_ahb_regs.aborts[6]``, 2.2 ps
later. The session's own extraction and sign-off's SPEF agree to 0.1 ps,
so the extraction plays no part, and the order of reading accounts for
the whole difference.

The flow's +8.3 ps is its worst end after the ECO
(``u_lane[18].u_lane.shift_data[41]``, a scan input), not the tap input.
The ECO stage's report lists no tap input among its three worst ends of
``clk_core``, which agrees with the +11.1 ps of its order. The difference
at the tap input is therefore 7.2 ps, not 4 ps. The frozen flow and its
database are left as they are. A rebuild should read the SPEF before the
constraints in the ECO stage, as the kit update ECO already does (Kit
Update ECO, section 4.2).

7. Not done
===========

TT is not repaired, only reported. The flow's hold repairs at SS and FF
add about 7,000 delay cells in all, most of them on scan inputs, because
the tool pads near-margin ends there too. They were left so, since they
keep the margin that the ECO no longer adds. The ECO stage still chooses the
port reference before its parasitics (section 6), and hold at the tap
inputs is left with 3.9 ps at FF. The detailed route stage's reports
extract before the constraints, which in openroad leaves the timer
without wire parasitics until its SPEF is read, so they choose the
reference the same way. Whether the layout tool's extraction feeds its
timer at once was not checked. The ECO stage's report also lists no end
at the map RAMs' write data, where these sessions and signoff-7 read
+6.2 ps (``u_power.line[231]`` to ``u_map_ram[4]``), and that was not
traced.
