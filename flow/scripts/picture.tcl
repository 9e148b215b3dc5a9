if {![info exists ::drawing]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    read_def $::env(DEF_IN)
    set ::drawing 1
    gui::show "source [info script]" false
} else {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Layers/met2" visible true
    gui::set_display_controls "Layers/met3" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    set resolution 1.5
    if {[info exists ::env(IMAGE_RESOLUTION)]} {
        set resolution $::env(IMAGE_RESOLUTION)
    }
    save_image -resolution $resolution $::env(IMAGE_OUT)
}
