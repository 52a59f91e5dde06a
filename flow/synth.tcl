yosys -import

set out $::env(FLOW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries at the slow corner
set logic_libs {}
foreach vt {L SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_lib $lib_dir/fakeram_256x128.lib

foreach lib [concat $logic_libs [list $flop_lib $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
read_slang --top guava_ulc --keep-hierarchy --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top guava_ulc

# generic synthesis
synth -top guava_ulc -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top guava_ulc -run fine: -noabc

# synchronizer instances, whose flops get no scan twin
set file [open $out/synchronizers.txt w]
foreach scope [tee -q -s result.string select -list {t:$scopeinfo}] {
  set module [rtlil::get_attr -string guava_ulc [lindex [split $scope /] 1] module]
  if {[regexp {^(bit_sync|reset_sync)(\$|$)} $module]} {
    puts $file [lindex [split $scope /] 1]
  }
}
close $file
chformal -remove
delete t:\$print

# registers named after the signal they drive
yosys rename -wire t:\$_*DFF*
opt -purge

# flops: LVT DFFHQNx1, since DFFHQx4 has no scan twin
dfflibmap -liberty $flop_lib -dont_use *DFFHQx4* -dont_use *DFFHQNx2* -dont_use *DFFHQNx3* -dont_use *DFFL* -dont_use *SDF* -dont_use *ICG*
opt
setundef -zero

# logic: LVT first, SLVT allowed; the adder map is left out so that ABC builds the carry chains
set abc_constr $out/abc.constr
set constr [open $abc_constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
# The mapping aims 90 ps inside the 941 ps period, for the setup uncertainty (30 ps), the flops' setup
# time and the skew between gated branches, which otherwise take the slack that the mapping leaves.
set clock_ps 850
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $abc_constr -D $clock_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
set stat_libs {}
foreach lib [concat $logic_libs [list $flop_lib $macro_lib]] {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

# slvt share, held to a quarter of the instances
set cells [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
set slvt [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_SL]] "\n"]]
set share [expr {100.0 * $slvt / $cells}]
set report [open $out/synth_stat.txt a]
puts $report [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt $share]
close $report
if {$share > 25.0} {
  error [format "SLVT share %.1f%% exceeds 25%%" $share]
}

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
