# ==============================================================================
# global_place_post.tcl : scan chains, port buffers, then the placement gate
# ==============================================================================

# Chains are stitched on the global placement, so the resize and detailed
# placement steps that follow buffer and legalize the new scan wiring and
# the new cells, which sit over other cells until then.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] place_gate.tcl]
