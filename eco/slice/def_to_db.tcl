# a database of the spliced DEF, for the stages that read one
set corners {SS FF}
set ::clock_tree_built 1
source [file join [file dirname [info script]] held_nets.tcl]
load_slice_def [file join [file dirname [info script]] ../../flow/slice]
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
