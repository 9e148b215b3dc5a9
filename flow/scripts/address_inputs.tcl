# Each SRAM address driver pair meets the pin's 0.04 ns only from a sharp edge at its predriver, so a
# predriver whose input is slower than the limit gets a buffer of its own right ahead of it.
proc blunt_address_inputs {limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::PREDRIVER_MASTER} continue
        set pin [get_pins "[$inst getName]/A"]
        if {[get_property $pin slew_max] > $limit} { lappend found $inst }
    }
    return $found
}

proc sharpen_address_inputs {limit buffer} {
    set sharpened 0
    foreach inst [blunt_address_inputs $limit] {
        lassign [[$inst findITerm A] getAvgXY] found x y
        insert_buffer -buffer_cell $buffer -load_pins [get_pins "[$inst getName]/A"] \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name address_sharpen -net_name address_sharpen
        incr sharpened
    }
    return $sharpened
}
