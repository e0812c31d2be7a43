# Repair margins off again, ahead of the constraints that the stage writes
foreach mode {func shift} {
    set_mode $mode
    unset_clock_uncertainty -setup -hold $::sram_clock_pins
}
set_mode func
