# Repair margins beyond the constraints, for the flow's repair steps alone

# SRAM input hold
# The repair extracts one nominal model, and sign-off times the fast corner
# on 0.88 times that capacitance. Endpoint by endpoint, that read hold up to
# 0.031 ns lower on register paths near the repair's aim and up to 0.059 ns
# lower on SRAM inputs, whose hold of about 0.36 ns is met by delay cells on
# short wires (route-23). The routed repair's margin covers the first, and
# the SRAM clock pins get 0.045 ns of hold uncertainty more than the
# constraints give for the rest: with 0.025 ns more and the routed repair
# aiming at 0.165 ns, sign-off read 0.1387 ns on a transform bank's read
# address (route-44), and with 0.06 ns more its SRAM inputs read 0.178 ns
# at least (route-53), 0.047 ns under the repair's aim. A pin's uncertainty
# replaces its clock's, so the setup uncertainty of clk_core is given again
# with it. Each repair
# step sets these, and flow/repair_margins_off.tcl gives the pins back their
# clock's values before the step writes its constraints, so that no stage's
# constraints hold any of this.
set sram_setup_uncertainty 0.25
set sram_hold_uncertainty 0.095
set ::sram_clock_pins {}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach port {A_CLK B_CLK} {
        set pin [get_pins -quiet [get_full_name $sram]/$port]
        if {[llength $pin]} {
            lappend ::sram_clock_pins $pin
        }
    }
}
if {![llength $::sram_clock_pins]} {
    utl::error FLW 31 "no SRAM clock pins found for the hold margin"
}
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -setup $sram_setup_uncertainty $::sram_clock_pins
    set_clock_uncertainty -hold $sram_hold_uncertainty $::sram_clock_pins
}
set_mode func
puts "repair margins: [llength $::sram_clock_pins] SRAM clock pins with $sram_hold_uncertainty ns of hold uncertainty"
