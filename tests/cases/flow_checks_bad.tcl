# each of the flow's entry checks must stop on one planted fault
source flow/setup.tcl
source flow/checks.tcl
read_db $out/pdn.odb
source flow/design_setup.tcl
set block [ord::get_db_block]
set missed {}

# the check must fail and name the planted fault
proc expect_failure {name script planted} {
  global missed
  if {[catch {uplevel 1 $script} message] && [string first $planted $message] >= 0} {
    puts "caught, $name: [lindex [split $message \n] 0] ... $planted"
  } else {
    puts "MISSED, $name: $message"
    lappend missed $name
  }
}

# a constraint that matches nothing
set unmatched $out/unmatched.sdc
set file [open $unmatched w]
puts $file "source constraints/func.sdc"
puts $file "set_false_path -hold -to \[get_pins g_lane?0?.u_eb.no_such_register*/D\]"
close $file
expect_failure "unmatched name" {read_constraints $unmatched} no_such_register

# an unconstrained endpoint: one merge register loses its clock
read_constraints constraints/func.sdc
foreach inst [$block getInsts] {
  if {[string match u_merge.* [plain_name $inst]] && [string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    set register [plain_name $inst]
    break
  }
}
expect_failure "unconstrained endpoint" {check_constraints} $register

# a macro moved into the keep-out
set macro [$block findInst {g_lane\[2\].u_rob.u_ram_hi.u_macro}]
set origin [$macro getLocation]
$macro setPlacementStatus PLACED
lassign [keepout_box] x y
$macro setLocation [expr {$x + 1000}] [expr {$y - 1000}]
$macro setPlacementStatus FIRM
expect_failure "macro in the keep-out" {check_macros [keepout_box]} "g_lane\[2\].u_rob.u_ram_hi.u_macro overlaps the keep-out"
$macro setPlacementStatus PLACED
$macro setLocation {*}$origin
$macro setPlacementStatus FIRM

# a cell cut from VDD
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    set name [plain_name $inst]
    break
  }
}
expect_failure "unconnected supply" {check_supplies} "$name/VDD"

if {[llength $missed]} {
  puts "FAIL flow checks missed: [join $missed {, }]"
  exit 1
}
puts "PASS every planted fault stopped a flow check"
