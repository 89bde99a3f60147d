source [file join [file dirname [info script]] load.tcl]

detailed_placement
improve_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
