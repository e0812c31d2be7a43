# Ahead of detailed placement: read registers and their ties set down at
# their SRAM pins, then the spare cells added

source flow/sram_read_places.tcl
source flow/spares.tcl
