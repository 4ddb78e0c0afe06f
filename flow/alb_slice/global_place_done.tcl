# The levels' common step after global placement (scan stitching), then the
# output port buffers' own master (flow/lib/output_buffers.tcl)
source $::env(FLOW_LIB)/global_place_done.tcl
source $::env(FLOW_LIB)/output_buffers.tcl
