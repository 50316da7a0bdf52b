# ----------------------------------------------------------------------------
# gomera.toml  Chip sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/gomera.limits.toml"
design  = "designs/gomera.json"

# ============================================================================
# Corners, with the pad library beside the standard cells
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

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Implementation files
# ============================================================================

[files]
synth = "build/flow/gomera/results/ihp-sg13g2/gomera/base/1_2_yosys.v"
odb   = "build/flow/gomera/results/ihp-sg13g2/gomera/base/6_final.odb"
gds   = "build/flow/gomera/results/ihp-sg13g2/gomera/base/6_final.gds"

# ============================================================================
# Hardened lane, from its own flow
# ============================================================================

[[macro]]
name = "gomera_lane"
lef  = "build/flow/lane/results/ihp-sg13g2/gomera_lane/base/gomera_lane.lef"
gds  = "build/flow/lane/results/ihp-sg13g2/gomera_lane/base/6_final.gds"
lib  = { slow = "build/flow/lane/results/ihp-sg13g2/gomera_lane/base/gomera_lane_slow.lib", typical = "build/flow/lane/results/ihp-sg13g2/gomera_lane/base/gomera_lane_typ.lib", fast = "build/flow/lane/results/ihp-sg13g2/gomera_lane/base/gomera_lane_fast.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/gomera.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gomera.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/gomera.sdc"]

# Test mode turns the chain input pads' drivers off, so only an output
# delay covers them, and the specification gives no shift budget.
[[timing.port]]
name      = ["mem_data[0]", "mem_data[1]", "mem_data[2]", "mem_data[3]"]
modes     = ["shift"]
output_ns = [0.0, 16.0]

# In shift the tester drives every input half a period after a clk rising
# edge and strobes every output a quarter period before one, each within
# 2 ns (integration notes, section 8.2).
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [18.0, 22.0]
output_ns = [8.0, 12.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops are mapped at synthesis with their scan pins tied off, and the chains are stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the chip reset pin is asynchronous and is synchronized per clock domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clkrst.u_chip_reset.stage2"]
modes  = ["func", "mbist"]
reason = "the SCK-domain reset follows the CLK-domain chip reset, asserted at once and released by two SCK flops, so that no frame is taken while the CLK domain is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request_toggle", "u_core.u_spi.acknowledge_toggle"]
reason = "SPI request and acknowledge toggles between SCK and CLK"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.held_write", "u_core.u_spi.held_addr", "u_core.u_spi.held_data", "u_core.u_spi.read_hold"]
reason = "command, write data and read data are held stable while the toggle crosses"

# ============================================================================
# Board loads on the pads
# ============================================================================

# The output pads' Liberty limits (1.2 ns slew, a few pF) lie below the
# specification's 10 pF board load, which their tables still cover.
[[timing.macro_pin]]
name   = ["u_pad_*.u_cell/pad"]
reason = "10 pF board load on every output pad, beyond the pad's own Liberty limit but inside its tables"
