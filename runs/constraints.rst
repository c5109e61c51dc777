=====================================
Timing Exceptions
=====================================

The constraints set fourteen exceptions, nine in the functional mode and
five in the scan shift mode. Each is listed below with the endpoints that
it reaches and the reason written above it in the SDC. The counts come
from ``make exception_report`` (``scripts/exception_report.tcl``), which
reads each mode's SDC as sign-off reads it, at SS, on the routed DEF of
run route-11, and traces every exception command that the SDC runs.

A path exception's endpoints are those of the setup paths that its
``-from``, ``-through`` and ``-to`` select (of the hold paths for a setup
waiver). A case analysis counts the timing endpoints in the fanout of the
ports that it holds, traced through every arc. Sign-off counted 9,746
excepted endpoints on route-5 by a method of its own, which the report
does not reproduce.

1. Functional mode
==================

The following table gives the exceptions of ``aoa_func.sdc``.

===== ================================================ ========= ============================================
Line  Exception                                        Endpoints Endpoints by unit
===== ================================================ ========= ============================================
33    ``set_case_analysis 0 scan_mode``                1,776     ``u_peak`` 543, ``u_ingest`` 300, ``u_lane``
                                                                 180, ``u_cdc`` 170, 7 more units 582, a port
39    ``set_case_analysis 0 scan_en`` (sign-off only)  10,875    ``u_lane`` 6,860, ``u_peak`` 1,031,
                                                                 ``u_power`` 926, 9 more units 2,058
124   ``set_max_delay`` 741 ps from ``rst_core_n``     4         ``u_core_reset`` 4
125   ``set_false_path -hold`` from ``rst_core_n``     4         ``u_core_reset`` 4
134   ``set_max_delay`` 741 ps, core to fabric         296       ``u_ahb_regs`` 256, ``u_cdc`` 40
135   ``set_max_delay`` 741 ps, fabric to core         2,078     ``u_steer_store`` 2,048, ``u_cdc`` 30
136   ``set_false_path -hold``, core to fabric         296       as line 134
137   ``set_false_path -hold``, fabric to core         2,078     as line 135
142   ``set_max_delay`` 1,741 ps, ``rst_fabric_n`` to  2         ``u_cdc`` 2
      core
===== ================================================ ========= ============================================

The reasons, in short, are these.

- Lines 33 and 39: both test controls are low in functional operation.
  Left free, ``scan_mode``'s reset bypass would join both resets to the
  logic of both clocks without a synchronizer. The flow leaves
  ``scan_en`` free, so that its repair fixes hold on the scan paths.
- Lines 124 and 125: ``rst_core_n`` is asserted asynchronously and, with
  ``scan_mode`` low, acts only through the capture stages of the reset
  synchronizer. The four endpoints are the two capture stages' clears and
  the two bypass gates, which the case analysis holds.
- Lines 134 to 137: every crossing passes a two-flop synchronizer or is
  held data taken by a synchronized enable. The 2,048 endpoints from the
  fabric are the eight steering RAMs' write data, taken from the held line
  buffer, and the 256 into the fabric are the held line answer.
- Line 142: ``rst_fabric_n`` reaches the capture stages of the core's view
  of the fabric reset, and its bound counts from the port.

2. Scan shift mode
==================

The following table gives the exceptions of ``aoa_shift.sdc``.

===== ================================================ ========= ============================================
Line  Exception                                        Endpoints Endpoints by unit
===== ================================================ ========= ============================================
32    ``set_case_analysis 1`` on ``scan_mode``,        12,651    ``u_lane`` 7,040, ``u_peak`` 1,574,
      ``scan_en``                                                ``u_power`` 1,043, 9 more units 2,993, a port
98    ``set_max_delay`` 10 ns, core to fabric          81        ``u_cdc`` 63, ``u_ahb_regs`` 17, a port
99    ``set_max_delay`` 10 ns, fabric to core          109       ``u_cdc`` 109
100   ``set_false_path -hold``, core to fabric         81        as line 98
101   ``set_false_path -hold``, fabric to core         109       as line 99
===== ================================================ ========= ============================================

3. Reach against the reasons
============================

Every functional exception reaches only the endpoints that its reason
names. The endpoints were grouped by unit and by start point for this.

The crossing exceptions of the shift mode reach other paths than their
reason named. The report's start points showed that 368 of their 380
path ends begin at ``rst_core_n`` or ``rst_fabric_n``: with ``scan_mode``
high each reset bypasses its synchronizer and reaches the other clock's
registers directly, and so do the reset synchronizers' own flops. Only
the synchronizers' first stages take functional crossings. The exceptions
were split once by start point, registers apart from the reset ports; the
register part still reached the same 81 and 109 endpoints, through the
reset synchronizers' flops, so the split only added four exceptions. The
exceptions therefore stay as they were, and their reason now names the
reset paths and states that the resets are held inactive while the chains
shift. No exception was narrowed.

4. Paths inside one clock
=========================

No exception is a false or multicycle path inside one clock, and the
constraints set no multicycle path. Every hold waiver runs between
``clk_core`` and ``clk_fabric``, except the one from ``rst_core_n``, which
has no clock in the functional mode and reaches only the asynchronous
clears of the reset synchronizer. That crossing is the reset scheme listed
for ``rst_core_n`` in the sign-off configuration, which the crossing check
judges, and the bench's ``core_reset`` run asserts the reset in mid-symbol.
No proof is needed or given for any exception.

5. Slew limit
=============

Both SDCs now set ``set_max_transition 320 [current_design]``, which is a
limit, not an exception (``worst_slew.rst``). It changed the synthesized
netlist from ccafd626 to fca14477 (63,130 to 63,420 cells).

6. Not checked
==============

Run signoff-4 ran the exceptions, constrained and sdc checks on route-11 with
these constraints, and all three passed. It counted 14 exceptions and
9,746 excepted endpoints, as on route-5. The report's own counts were not
compared with sign-off's endpoint by endpoint. The report reads the routed
DEF at SS only, and a case analysis's count depends on the method stated
above. The report was seen to fail on
``tests/cases/exception_untraced.sdc``, whose ``set_disable_timing`` it
does not trace.
