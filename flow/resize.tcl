source flow/setup.tcl
source flow/checks.tcl

read_db $out/global_place.odb
read_constraints constraints/func.sdc
source flow/design_setup.tcl
estimate_parasitics -placement

# port buffers
buffer_ports
foreach port {scan_en test_mode} {
  # held by case analysis in functional mode, so buffer_ports leaves them out
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# one tie cell for each load
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# electrical repair
# A fanout limit of 40 for this repair was tried (run 14 of the runs table): it added 2,913 buffers
# where run 15 added 1,763 on the same global placement, and left 62 nets over the slew limit at
# global route, against 32 in run 13 without it.
# the resizer skips nets held by case analysis, so scan_en and test_mode, which reach every scan flop
# and clock gate, are released while it runs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair at placement, ideal clocks
# A margin of 40 ps was tried (run 13 of the runs table): the repair then stopped at -76.9 ps on the
# combine's bank registers, where run 12 without one had ended at +0.1 ps.
repair_timing -setup -repair_tns 100 -max_utilization 70

global_connect
write_db $out/resize.odb
