# spine budgets at the slice pins
# The slice's view gives the top all the time that the slice does not use
# behind its pins. These delays hold the top to the share that the slice's own
# port delays leave it instead. Each is 941 - 28 less the slice's port delay
# on the pin, plus 30 ps for the offset between the top's spine registers and
# the slice's mean clock arrival, which the ideal clocks of placement do not
# see. Only the placement steps read this file.
set spine_inputs {req_valid req_opcode* req_last req_tag* req_addr* req_data* cpl_grant}
set spine_outputs {req_credit cpl_valid cpl_data* cpl_tag* cpl_status* cpl_last}
foreach slice [get_cells -filter "ref_name == media_slice" *] {
    set name [get_full_name $slice]
    foreach {pins delay} {
        req_valid 418
        req_opcode* 388
        req_last 343
        req_tag* 303
        req_addr* 328
        req_data* 288
        cpl_grant 473
    } {
        set_output_delay $delay -clock core_clk [get_pins $name/$pins]
    }

    # cpl_req is left out: placement estimates its arbiter path about 130 ps
    # above the routed one, and a miss that large makes the repair give up on
    # the whole clock
    foreach {pins delay} {
        req_credit 328
        cpl_valid 228
        cpl_data* 268
        cpl_tag* 278
        cpl_status* 303
        cpl_last 288
    } {
        set_input_delay $delay -clock core_clk [get_pins $name/$pins]
    }
}
