# Timing view and constraints of one mode at one corner, from the final database

source flow/setup.tcl

set corner [lindex [dict keys $corners] 0]
set mode $::env(MODE)
set out [file rootname $::env(LAYOUT_IN)]

read_spef $out.spef
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner $out.${mode}_$corner.lib
write_sdc $out.$mode.sdc
