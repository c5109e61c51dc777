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

6. Not done
===========

TT is not repaired, only reported. The flow's hold repairs at SS and FF
add about 7,000 delay cells in all, most of them on scan inputs, because
the tool pads near-margin ends there too. They were left so, since they
keep the margin that the ECO no longer adds. The difference in the
reference register between a read and an extracted session was seen on
one port path and not explained, and sign-off's reference for the tap
inputs still differs from the flow's by 4 ps at FF, where hold is left
with 3.9 ps.
