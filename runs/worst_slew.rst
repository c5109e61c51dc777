=====================================
Worst Slew
=====================================

Run signoff-3 reported a worst slew of 300.5 ps against the 320 ps limit at
SS, which left 6% of the limit in hand where repair keeps 20%. The flow
now ends its repairs at SS with that margin, and every pin of the design
carries the limit, the SRAM inputs too. Slews here are the flow's own, at
SS with extracted wires unless stated, and rest on the typical SRAM
views.

1. Cause
========

The worst pin was the D input of ``u_ahb_regs.u_write_word[7].value[27]``,
one of eight line buffer flops on ``net8474``. Its driver,
``rebuffer8474``, had been a BUFx6f through detailed routing. The ECO of
route-5 resized it to HB1xp67, a delay cell of 0.67 drive, to add hold
delay at FF, and the net runs about 60 um across and 40 um up from the
driver near the south edge. The ECO timed FF alone, where the slew stayed
well under the limit. It resized 18 drivers so, all into delay cells.

The SRAM views state no slew limit on their inputs, so no check looked at
them. On route-5 the write data nets of the steering store, each reaching
all eight steering RAMs, read up to 994 ps at a RAM input at SS, and the
map RAMs' write data up to about 300 ps. The views' tables end at 227 ps.

2. Fix
======

- Both SDCs set ``set_max_transition 320 [current_design]``, which holds
  every pin, the SRAM inputs and the ports too, to the cells' own limit.
  Synthesis reads the functional SDC as well, and the netlist grew from
  63,130 to 63,420 cells (ccafd626 to fca14477).
- The last repair before detailed routing runs at SS. A delay cell whose
  loads see more than the repair target (256 ps) gets a buffer behind it,
  which keeps its delay for hold and drives the net from its place. Slews
  and loads are then repaired with the 20% margin, and setup with every
  delay cell held.
- The ECO repairs only the ends under its hold margin
  (``hold_by_corner.rst``). On route-11 it added three buffers and resized
  nothing.

3. Results
==========

The following table gives the worst slew at SS of each build.

========== ========================== ============ =========================================
Run        Pin                        Slew (ps)    Source
========== ========================== ============ =========================================
signoff-3  ``u_write_word[7]`` D      300.5        sign-off, route-5, pins with a limit
route-5    steering RAM ``wd_in``     994          flow extraction, pins without a limit
route-10   ``rebuffer867/A``          268.5        flow extraction, before the ECO
route-11   ``u_steer_store._3288_/D`` 266.7        flow extraction, before the ECO
signoff-4  ``u_steer_store._3270_/D`` 254.4        sign-off, route-11 after the ECO
========== ========================== ============ =========================================

Run signoff-4 (slack, electrical, clocks and the constraint checks on
route-11) found no pin over the limit at any corner, and 20.5% of the
limit in hand at SS. The flow's own extraction read 266.7 ps on a
neighbouring pin, and 264.9 ps on the global routes after the last repair,
so the margin that the flow sees is about 17%.

4. Not checked
==============

SRAM input slews between 227 ps and 320 ps still lie beyond the views'
tables. The buffers behind slow delay cells are placed by the tool, and
one such net was seen at 264.6 ps on the global routes after its repair.
