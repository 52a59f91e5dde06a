source flow/setup.tcl
source flow/checks.tcl
source flow/timing_report.tcl

read_db $out/resize.odb
read_constraints constraints/func.sdc
source flow/design_setup.tcl

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros [keepout_box]
global_connect
check_supplies

# timing at placement, ideal clocks
estimate_parasitics -placement
report_setup $out/place_timing.txt slow
set size [report_size]
set file [open $out/place_timing.txt a]
puts $file "\n$size"
close $file
puts "$size\n[exec head -9 $out/place_timing.txt]"

write_db $out/place.odb
