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
    save_image -resolution 1.5 $::env(IMAGE_OUT)
}
