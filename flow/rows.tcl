# Placement rows, cut back from every SRAM by its halo

source flow/plan.tcl
cut_rows -halo_width_x $plan::halo -halo_width_y $plan::halo
