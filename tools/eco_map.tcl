# gatesyn script: an ECO patch mapped onto the cell types of the spares

set patch $::env(ECO_PATCH)
set mapped $::env(ECO_MAPPED)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the logic spares' types, without the delay cells, which the hold
# step places where it needs them. The buffer also joins a port to a port.
set_dont_use sg13g2_*
unset_dont_use $::env(ECO_CELLS)
set_port_buffer sg13g2_buf_2

read_rtl $patch
synthesize -goal area
report_cell_usage > [file rootname $mapped].cells.txt
write_netlist -noattr $mapped
