# Row cutting around the macros

# Cut rows inside each macro's halo, so that no cell lands in the keep-out (the kit has no tap cells)
cut_rows -halo_width_x $::env(VEQ_MACRO_HALO) -halo_width_y $::env(VEQ_MACRO_HALO)
