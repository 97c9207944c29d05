# Rows: IHP needs no taps, so only the keep-out around each SRAM is cut

set sram_keepout 5.0
cut_rows -halo_width_x $sram_keepout -halo_width_y $sram_keepout
