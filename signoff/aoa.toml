# ============================================================================
# aoa.toml   Sign-off configuration of the frozen block
# ============================================================================

include = "signoff/aoa.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/aoa/synth/aoa_top.v"
def   = "build/aoa/final/aoa_top.def"
gds   = "build/aoa/final/aoa_top.gds"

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
# as a second bench of aoa_top
[[extra_bench]]
top       = "aoa_tb"
files     = ["model/aoa_model_pkg.sv", "tb/aoa_tb_if.sv", "tb/aoa_tb_pkg.sv", "tb/aoa_tb_probe_pkg.sv",
             "tb/aoa_tb_env.sv", "tb/aoa_tb.sv", "tb/aoa_tb_probe.sv"]
inc       = ["tb"]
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

# Own power on the workload at TT at least 10% under release 1.0's 43.4 mW:
# at most 39.0 mW, plus the 72.0 mW that the locked limits add for the 24
# SRAMs' IR analysis
[[goal]]
figure = "power_mw"
max    = 111.0
