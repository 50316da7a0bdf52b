# ----------------------------------------------------------------------------
# gomera_lane.toml  Lane partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/gomera_lane.limits.toml"
design  = "designs/gomera_lane.json"

[files]
synth = "build/flow/lane/results/ihp-sg13g2/gomera_lane/base/1_2_yosys.v"
odb   = "build/flow/lane/results/ihp-sg13g2/gomera_lane/base/6_final.odb"
gds   = "build/flow/lane/results/ihp-sg13g2/gomera_lane/base/6_final.gds"

# ============================================================================
# The chip around the lane, for the chip testbench
# ============================================================================

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/gomera_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gomera_lane.sdc"]

# ============================================================================
# Port budgets against the chip
# ============================================================================

# Requests and state words leave lane registers and cross to the voter
[[timing.port]]
name       = ["fetch_valid", "fetch_addr*", "fetch_fault", "data_*", "state_read_data*"]
output_pct = [0.0, 70.0]
load_ff    = 50

# Returns end cycle S at the chip after way select and the wire
[[timing.port]]
name      = ["fetch_return_*", "load_return_*"]
input_pct = [0.0, 70.0]
driver    = "sg13g2_buf_4"

# Control from chip registers over the channel to all three lanes
[[timing.port]]
name      = ["rst_n", "lane_stall", "resync_*", "state_read_index*", "state_write_*", "inject_*", "irq"]
input_pct = [0.0, 40.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = ["scan_en", "scan_in"]
input_pct = [0.0, 50.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name       = "scan_out"
output_pct = [0.0, 50.0]
load_ff    = 50

[[timing.port]]
name   = "clk"
driver = "sg13g2_buf_4"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "scan flops are mapped at synthesis with their scan pins tied off, and the chain is stitched after global placement"

# ============================================================================
# Structure
# ============================================================================

# Load bus errors are imprecise: the LSU returns zero data and the status
# unit records the error and raises the interrupt, so the lane has no use for
# the error flag that comes with each load return.
[[allow]]
what   = "unread_input"
names  = ["load_return_error"]
reason = "load bus errors are imprecise and handled outside the lane; the lane takes the zeroed return data"
