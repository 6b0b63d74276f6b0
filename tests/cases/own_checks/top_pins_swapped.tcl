# ============================================================================
# top_pins_swapped.tcl
# Top database with partition 0 and 7 request pins swapped
# ============================================================================

# A bad input for the layout targets: req_valid[0] and req_valid[7] trade
# places, so the request pins no longer run in partition order.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set first  [lindex [[$block findBTerm {req_valid[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {req_valid[7]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape  [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first {*}$second_shape
odb::dbBox_create $second {*}$first_shape
write_db $::env(OUTPUT_ODB)
