# ----------------------------------------------------------------------------
# pdn.tcl  Lane power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Rails and supply pins
# ============================================================================

# Metal1 and Metal5 both run horizontally in this kit, so the rails rise by via
# stacks straight to vertical TopMetal1 straps. Those straps are the lane's
# supply pins, which the chip joins from TopMetal2.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid lane -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 40.0 -offset 10.0 -spacing 17.8

add_pdn_connect -grid lane -layers {Metal1 TopMetal1}
