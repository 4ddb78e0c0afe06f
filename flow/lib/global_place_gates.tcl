# After global placement, in a level with clock gates from synthesis: the
# gates are split by place (gate_split.tcl), then the chains are stitched as
# in every level (global_place_done.tcl).
source $::env(FLOW_LIB)/gate_split.tcl
source $::env(FLOW_LIB)/global_place_done.tcl
