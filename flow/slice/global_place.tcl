source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -density $place_density

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
