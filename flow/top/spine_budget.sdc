# spine budgets at the slice pins
# The slice's view gives the top all the time that the slice does not use
# behind its pins. These delays hold the top to its own share instead, so that
# the slice keeps its 35% whatever its view says. A spine register must reach
# a slice input within 55% of the core period (941 - 28 - 518 = 395 ps
# outside it), and a slice output is taken to leave 941 - 584 = 357 ps after
# the edge, as the slice's own port delay allows. Only the placement steps
# read this file.
set spine_inputs {req_valid req_opcode* req_tag* req_addr* req_data* req_last cpl_grant}
set spine_outputs {req_credit cpl_valid cpl_tag* cpl_status* cpl_data* cpl_last}
foreach slice [get_cells -filter "ref_name == media_slice" *] {
    set name [get_full_name $slice]
    set_output_delay 395 -clock core_clk [get_pins [lmap pin $spine_inputs {string cat $name/ $pin}]]
    set_input_delay 357 -clock core_clk [get_pins [lmap pin $spine_outputs {string cat $name/ $pin}]]
}
