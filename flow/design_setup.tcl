# cells kept from the resizer, as in the platform, plus flops without a scan twin
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}]

# signals on M2 to M7, clocks on M5 and above with the rc of M5
set_routing_layers -signal M2-M7 -clock M5-M7
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
