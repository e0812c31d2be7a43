# Power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 straps over the SRAMs

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 runs north-south and TopMetal2 east-west. The block's supply pins
# are its TopMetal2 straps, carried out to the die edge for the chip top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Widths, pitches and offsets come from the floorplan description.
source flow/plan.tcl
foreach record [plan::records strap] {
    lassign $record layer width pitch offset
    set extend [expr {$layer eq "TopMetal2" ? "-extend_to_boundary" : ""}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$extend
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAM supplies run north-south on Metal4. Metal5 straps at a 20 um pitch
# cross them and reach TopMetal1 above. Two or more straps land on the lower
# supply pins of every SRAM, which end 39 um from the pin edge.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
foreach record [plan::records sram_strap] {
    lassign $record layer width pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
