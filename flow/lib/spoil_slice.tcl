source $::env(FLOW_LIB)/common.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# FAULT FOR THE SLICE'S CHANNEL CHECK
# u_lane1 moved three grid steps (0.144 um) east: its gap to u_lane0, 9.941 um
# where the floorplan puts it, becomes 10.085 um, over the 10 um limit.
set lane [$block findInst u_lane1]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + [um_to_dbu 0.144]}] $y
$lane setPlacementStatus FIRM
write_db $::env(RESULTS_DIR)/3_place_spoiled.odb
