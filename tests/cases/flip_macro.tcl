# writes a copy of the placed design with the lane 0 low macro turned to R0, which the floorplan check must reject
set source $::env(FLOW_DIR)
set bad $::env(BAD_DIR)
file mkdir $bad
file copy -force $source/floorplan.odb $bad/floorplan.odb
read_db $source/place.odb
set macro [[ord::get_db_block] findInst {g_lane\[0\].u_rob.u_ram_lo.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_db $bad/place.odb
