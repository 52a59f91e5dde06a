source flow/setup.tcl
source flow/checks.tcl

read_db $out/pdn.odb
read_constraints constraints/func.sdc
source flow/design_setup.tcl

# entry checks
check_constraints
check_macros [keepout_box]
check_supplies

# timing-driven global placement
# the placer counts the keep-out blockage inside every fence region and then diverges (GPL-0305),
# so the blockage is lifted for this step and put back; the keep-out has no rows, so no cell lands there
set block [ord::get_db_block]
set lifted {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
# Each timing reweight re-sizes the whole netlist, about 10 minutes at 140k cells, so there is one,
# at 30% overflow, and its sizing is kept for the repair that follows.
global_placement -timing_driven -routability_driven -density 0.6 \
  -timing_driven_net_reweight_overflow {30} -keep_resize_below_overflow 1.0
foreach box $lifted {
  odb::dbBlockage_create $block {*}$box
}

global_connect
write_db $out/global_place.odb
