# Clock arrival at a register's clock pin is taken midway between its early and late arrival of the
# rising edge, in ns. Macros and clock gates are left out, as the port budgets leave them out.
proc register_arrivals {clock corner} {
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match *clkp* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no arrival of $clock at [get_full_name $pin] at $corner"
        }
        dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    if {![dict size $found]} { error "$clock reaches no register" }
    return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
