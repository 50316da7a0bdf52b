# ----------------------------------------------------------------------------
# keep_pads.tcl  Pad cells kept through synthesis
# ----------------------------------------------------------------------------

# The pads' Liberty functions are buffers, so without keep the output pads are
# dissolved into plain logic that drives the ports.
setattr -set keep 1 t:sg13g2_IOPad*
