=====================================
Global Route Overflow
=====================================

Every routed build so far has left a few gcell edges over capacity after
the global route's repair, each by one or two tracks, and detailed routing
has then finished with no violation. The runs below looked for the cause
and tried the fixes that it suggested. All start from the clock tree
database of run route-3 (netlist b39f6cfa), which the stages rebuild
exactly, and are judged at the end of the global route stage.

1. Cause
========

The congestion reports name gcells at the pin edges of the steering RAM
columns, at x = 106.0 to 110.6 um beside the west column (whose pin edge
is at 106.69 um) and at x = 129.4 to 136.2 um beside the east column, with
the MAC array between them. Horizontal capacity there is 4 to 8 tracks a
gcell and vertical capacity 16 to 24, and the usage is one or two above.

::

    violation type: Vertical congestion
        comment: capacity:24 usage:26 congestion:2
        bbox = (107.1600, 119.7000) - (107.7300, 120.2700) on Layer -

Each steering RAM brings 256 data inputs, 256 outputs and its address and
enables out of one 46.8 um edge, and M7, which would take vertical routes,
is blocked over the middle third of the die where these columns stand.

2. Trials
=========

The following table gives each trial against the reference.

====== ============================================== ========== ============= ===========
Trial  Change                                         First GR   After repair  Setup SS
====== ============================================== ========== ============= ===========
ref    route-3 settings                               10 edges   6 edges        +54.3 ps
a      150 congestion rounds, no early end            10 edges   6 edges        +54.3 ps
b      layer reserve 0.05 in place of 0.10            16 edges   5 edges        +60.4 ps
c      the second global routing engine               10 edges   6 edges        +54.3 ps
d      pin strip density 25% in place of 50%          2 edges    3 edges        +26.8 ps
e      pin strip 8.64 um wide in place of 4.32 um     17 edges   17 edges       +26.5 ps
f      as d, and a full route after the repair        2 edges    5 edges        +28.4 ps
====== ============================================== ========== ============= ===========

Setup is the flow's estimate on the global routes at SS. Trial c gave the
same result as the reference, so the option is taken to have had no
effect. No trial reached zero, and the ones that came nearest cost half
the setup margin, so the settings of route-3 stay.

3. Open
=======

Global routing still ends with a few edges over capacity, which the
practice of starting detailed routing only with no overflow does not
allow. Detailed routing has cleared them in every build. A fix would
widen the channels at the steering RAM pin edges, which moves the MAC
array and the frozen floorplan's zones, and is left open.

The channels and pin strips are now sized from the pins on each edge, and
route-11 reached detailed routing with no overflow
(``global_route_channels.rst``).
