source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# a buffer at every port, also at those that case analysis holds
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_port -net_name ${port}_buffered
}

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
