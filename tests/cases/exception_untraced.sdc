# ============================================================================
# exception_untraced.sdc   Constraints with an exception the report can't trace
# ============================================================================

create_clock -name clk_core -period 741 [get_ports clk_core]

# A disabled arc, which the exception report does not trace
set_disable_timing [get_cells u_core_reset.capture1*]
