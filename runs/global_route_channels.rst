=====================================
Global Route Channels
=====================================

The floorplan now sizes every channel and pin strip beside a macro pin
edge from the pins on that edge and the vertical tracks that reach it,
both found by query, and global routing ends without overflow before
detailed routing starts. The runs below are on the 20-lane netlist
fca14477 (route-6 on ccafd626, before the slew limit entered the
constraints) and are judged at the end of the global route stage.
Overflow is counted by the flow from the gcell grid, as gcells whose
routes on one signal layer use more tracks than the router's adjusted
capacity. The count equals the router's own count of edges over capacity
in every run compared. Slacks rest on the derated typical SRAM views and
are estimates.

1. Cause
========

Route-5 (16 lanes) left six gcell edges over capacity at the steering RAM
pin edges (``global_route_overflow.rst``). Its channels and pin strips had
fixed widths: 21.6 um between the tap columns, 25.92 um between the map
columns, and 4.32 um pin strips at 50% density beside every pin edge. A
steering RAM brings 521 signal pins out of one 46.8 um edge on M4, and
each net has to turn onto a vertical layer near the edge. Under the M7
keep-out only M3 and M5 remain vertical, 42.7 tracks per micron after the
supply straps and the router's 10% reserve, so 521 nets need about
12.5 um beside the edge, against the 6.5 um of halo and strip.

The same rules at 20 lanes (route-9, the route-5 floorplan with the new
later stages) gave 14 gcells over capacity at the first global route and
20 after repair, even after every net was routed again. The overflow lay
in the MAC array beside the steering pin edges and in the map channel.
The power unit, which stood west of the map columns, reads and writes
both map columns' pins through a 512-bit double line, and those pins face
the channel east of the west map column, so its nets crossed that column
on M6.

The following pictures show the usage of each gcell as made by
``make congestion_picture`` (``flow/congestion.tcl`` and
``flow/congestion_picture.py``): blue to green up to 80% of capacity,
yellow to orange up to 100%, red over capacity, grey fully blocked, with
the macros outlined in white and the keep-out edges in grey.

.. figure:: global_route_channels_route5.png

   Route-5, 16 lanes, the previous floorplan, after repair on the global
   routes (6 gcells over capacity).

.. figure:: global_route_channels_route9.png

   Route-9, 20 lanes, the previous floorplan (20 gcells over capacity).

2. Sizing
=========

The floorplan counts the signal pins on each macro edge from the LEF pin
shapes and the vertical tracks per micron from the track grid of each
vertical signal layer, less the share of the supply straps on that layer
and the router's reserve. M7 is left out where the keep-out covers the
edge. The width in which every pin's net can turn onto its own track is
the pin count over the tracks per micron, rounded up to the macro grid.

The following table gives the widths that the floorplan of run route-11
computed.

============================== ====== =============== =================================
Edge or channel                Pins   Tracks per um   Width (um)
============================== ====== =============== =================================
tap channel, two facing edges  278    54.6            5.18
west steering pin edge         521    54.6            9.94
east steering pin edge         521    42.7            12.53
map channel, two facing edges  1,042  54.6            19.44 for escapes
============================== ====== =============== =================================

The MAC array holds both steering escapes, at the pin strip density, and
its remaining cells at 70%, counting each flop at the size of its scan
twin. The power and peak units sit in the map channel beside the escapes,
at the pin strip density, since both columns' escapes spread through
them. The width left over (3.16 um) is shared by the MAC array and the map
channel in proportion to their cells, which made the MAC array 52.34 um
wide and the map channel 36.44 um. The strips beside the steering pin
edges and the whole map channel carry a 50% placement blockage during
global placement.

The steering RAMs keep their order, banks 0 to 3 down the west column and
4 to 7 down the east one. Every lane reads six or seven banks in both
columns, and group 3 reads bank 3 in the west column and bank 4 in the
east one, so no order of the banks shortens the coefficient wires.

3. Runs
=======

The following table gives each run with its global route overflow and
its setup slack at SS on the global routes after all repairs.

========= ================================================ ========== ============ ==============
Run       Floorplan                                        First GR   After repair Setup SS (ps)
========= ================================================ ========== ============ ==============
route-9   route-5 rules                                    14         20           -57.4
route-6   channels by pins, power unit west of map columns 8          20           -9.5
route-7   power and peak units in the map channel, the     0          1            -19.2
          width left over to the channel
route-8   as route-7, the width left over shared           0          7            0.0
route-10  map channel logic at strip density, reroute      1          0            -5.1
route-11  as route-10, east escape sized under the         1          0            +7.3
          keep-out, setup held after hold repair
========= ================================================ ========== ============ ==============

In route-7 the channel's spare width drew lane cells across the die, and
setup suffered. In route-8 seven gcells on M3 overflowed in the strip
beside the west map column's pins, where the power unit stood at 70%.
From route-10 on, when the incremental routes after repair leave overflow,
every net is routed again, from route-11 on with the full 100 rounds
against congestion and up to three times. In route-10 one such route took
one gcell to none. In route-11 the repairs left three gcells over, and three
routes took them to two, one and none. In an earlier build of the same
layout a single route of this kind left two gcells on M4 beside the east
map column's pin edge one track over.

.. figure:: global_route_channels_route11.png

   Route-11, 20 lanes, the floorplan sized by pins and tracks
   (no gcell over capacity).

4. Detailed routing
===================

The detailed route stage now counts the overflow of the saved global route
and stops before routing when any gcell is over capacity. It was seen to
stop on the global route of route-6, with 20 gcells over capacity.

5. Not checked
==============

The escape model counts every net of a pin edge as turning vertical beside
it, and it does not size the gaps between stacked RAMs, which carry the
nets that cross a column. The pictures show the global router's usage, not
the detailed router's. Each trial was made once, with one placement seed.
Route-11 was built twice and gave the same DEF both times.
