=====================================
Trial Synthesis at Full Size
=====================================

The first synthesis of the complete RTL at ``LANES`` = 16 counts the cells
that set the block's planned size. It ran as ``make synth`` at SS with LVT
and SLVT cells, the kept-register policy and the functional constraints, on
the netlist whose SHA-256 sum begins with b0004779 (commit 84744f0).

1. Cells per unit
=================

The cell guard prints the count of every unit, given in the following
table next to the estimate of the plan.

==================== ========= ==========
Unit                 Cells     Estimate
==================== ========= ==========
16 MAC lanes         22,992    48,000
``aoa_power``        5,084     8,000
``aoa_peak``         4,936     6,000
``aoa_steer_store``  2,225     2,500
``aoa_ahb_regs``     1,869     2,500
``aoa_coef_path``    1,649     3,000
``aoa_ingest``       1,282     2,000
``aoa_cdc``          635       700
``aoa_tap_path``     601       1,500
``aoa_seq``          573       1,500
``aoa_record``       401       800
reset and top        25
total                42,272    77,000
==================== ========= ==========

The netlist holds 9,087 registers, 100 clock gates, 8 buffers, 2 ties and
1,819 SLVT instances (4.3%). The cell area is 5,847 um2 and the 24 macros
take 29,782 um2 by their Liberty areas.

2. Decision
===========

The count lies 45% under the estimate of about 78,000 cells, mainly because
a lane needs about 1,440 cells where 3,000 were planned: the carry-save
multiplier rows and the accumulators are smaller than estimated, and no
register of the pipeline is duplicated. ``LANES`` stays at 16, the only
value in the accepted range that fills every beam group and meets the
throughput goal. The corrected planned size is about 42,000 synthesized
cells, well below the 105,000 at which the synthesis step stops and below
the locked ceiling, so no unit is cut and none is padded. The outline is
sized from this synthesis at 62% utilization.

The guard stops synthesis and removes the netlist above 105,000 logic
cells or above an SLVT share of 32%. It was seen to fail with a cell limit
of 10 and an SLVT limit of 1%.
