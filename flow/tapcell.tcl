# No taps in this kit. Cutting the rows inside the SRAM halos keeps cells out of them.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
