source flow/scripts/load.tcl
source flow/settings/power.tcl
grade_settings

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $PDN_STRAP_WIDTH -pitch $PDN_MET4_PITCH -offset [expr {$PDN_MET4_PITCH / 2}]
add_pdn_stripe -grid core -layer met5 -width $PDN_STRAP_WIDTH -pitch $PDN_MET5_PITCH -offset [expr {$PDN_MET5_PITCH / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# Met5 onto SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $SRAM_MASTER -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# The rails meet the die edge, where pdngen makes pins of them too. The block's supply pins stay on
# met5 alone, so each pin is made again from its met5 shapes.
foreach net {VDD VSS} {
    foreach term [[$block findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            set shapes {}
            foreach shape [$pin getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getName] eq "met5"} {
                    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            set status [$pin getPlacementStatus]
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $term]
            foreach shape $shapes { odb::dbBox_create $pin {*}$shape }
            $pin setPlacementStatus $status
        }
    }
}

# Grid connectivity
check_power_grid -net VDD
check_power_grid -net VSS

source flow/scripts/save.tcl
