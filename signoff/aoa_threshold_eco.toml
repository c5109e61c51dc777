# ============================================================================
# aoa_threshold_eco.toml   Sign-off configuration of the threshold ECO
# ============================================================================

include  = ["signoff/aoa.limits.toml", "signoff/aoa_threshold_eco.except.toml"]
name     = "aoa_threshold_eco"
design   = "build/threshold/src/design.json"
patience = 3

# Builds of the patched sources, the kit ECO that is the start, the
# threshold ECO and the updated kit
[vars]
patched = "build/threshold"
start   = "build/aoa_eco"
eco     = "build/aoa_threshold_eco"
kit     = "build/kit"

# The synthesized netlist is that of the patched RTL, whose changed cones
# the ECO copies into the start database
[files]
synth = "$patched/synth/aoa_top.v"
def   = "$eco/final/aoa_top.def"
gds   = "$eco/final/aoa_top.gds"

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------

# Liberty copies with the barred cells marked dont_use, and extraction rules
# with the raised wire capacitance. The router's layer RC of the same update
# stands beside them in the kit's setRC.tcl, which the ECO reads and
# sign-off, extracting afresh, does not.
[[corner]]
name = "SS"
lib  = ["$kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*", "$kit/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["$kit/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*", "$kit/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["$kit/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*", "$kit/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

[frozen]
start  = "$start/final/aoa_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = """the ECO adds the changed cones in free sites beside their fan-in and leaves every start cell in its place. The exceptions, in signoff/aoa_threshold_eco.except.toml, are the cells of the replaced cones that it removed, the start cells that its repair resized and moved, the flip-flops that it added to the clock tree, and the leaf buffer that it added to the tree for the new flip-flops that stand far from every leaf of their clock gate"""

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/aoa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aoa_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Bench with its probe
# ----------------------------------------------------------------------------

# The clock gate and power map runs bind monitors into the design, which
# design.json's bench may not do, so they count for coverage and mutants
# as a second bench of aoa_top. The peak shift run follows the peak search's
# run in design.json's bench.
[[extra_bench]]
top       = "aoa_tb"
files     = ["$patched/src/model/aoa_model_pkg.sv", "$patched/src/tb/aoa_tb_if.sv", "$patched/src/tb/aoa_tb_pkg.sv",
             "$patched/src/tb/aoa_tb_probe_pkg.sv", "$patched/src/tb/aoa_tb_env.sv", "$patched/src/tb/aoa_tb.sv",
             "$patched/src/tb/aoa_tb_probe.sv"]
inc       = ["$patched/src/tb"]
plusargs  = ["+test=map", "+test=gates"]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the subordinate has no burst behaviour, so SEQ acts as NONSEQ and BUSY as IDLE; only htrans[1] is read"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.line_request", "u_cdc.line_acknowledge",
          "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "four-phase handshakes, each level taken by a two-stage aoa_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset, captured only by the asynchronous-clear stages of aoa_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_cdc.fabric_reset_sampled_n"]
to     = ["u_cdc.u_core_view_reset.capture1", "u_cdc.u_core_view_reset.capture2"]
modes  = ["func"]
reason = "the fabric reset as the fabric domain takes it, rst_fabric_n sampled at each clk_fabric edge; the core sees it only through its own aoa_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.settle2"]
modes  = ["func"]
reason = "the synchronized core reset, which the fabric sees through its own aoa_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_held_enable", "u_cdc.config_held_gain", "u_cdc.config_held_thresh"]
reason = "configuration held in the fabric domain while config_request is high, taken in the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.data_write", "u_ahb_regs.data_line", "u_ahb_regs.u_write_word*.value"]
reason = "line command and the line buffer words, held in the fabric domain while line_request is high, taken in the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_steer_store.line_rsp_data", "u_cdc.line_answer_accept"]
reason = "line answer held in the core domain while line_acknowledge is high, taken in the fabric after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.sent_enabled", "u_cdc.sent_idle", "u_cdc.sent_records", "u_cdc.sent_aborts", "u_cdc.sent_saturated",
          "u_cdc.sent_discards"]
reason = "status snapshot held in the core domain while status_request is high, taken in the fabric after its synchronized request"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The kit ECO's bound, which the threshold ECO must hold
[[goal]]
figure = "power_mw"
max    = 111.4

# Cells that the ECO added, removed, resized and moved, as a share of the
# start's 90,895 instances (fill left out, spare cells in, as
# eco/threshold/change_report.py counts them from the start's DEF), under 1%
[[goal]]
figure = "eco_change_pct"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) / 90895 * 100"
max    = 1
