# Pamiers-AOA sign-off limits, from the specification's requirements

kind = "block"
kit  = "asap7"

# Planned size ceiling: synthesis may hold 1.5 times this, twice the 78,000-cell estimate
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Corners: slow SS 0.63 V 100 C, typical TT, fast FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks by mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.741
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# Port budgets in functional mode, each interface in both directions
[[timing.port]]
name      = ["tap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["rec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = ["ahb_*", "irq", "rst_fabric_n"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan ports in functional mode, as shares of their clock's period
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift mode at 10 ns
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# IR drop: each tap and steering SRAM 3 mW. The power-map SRAMs are the steering macro, and a macro's power
# is set by macro, so they are taken at its 3 mW, above their own 1 mW
[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_64x256 = 3.0

# Throughput: core cycles per SRS symbol in the sustained workload
[[goal]]
figure = "bench_symbol_cycles"
max    = 34000

# Outline frozen at RTL freeze: 275.400 by 229.500 um, 1.2 : 1 at 62% of the 20-lane netlist
[[goal]]
figure = "die_area_um2"
min    = 63204
max    = 63205
