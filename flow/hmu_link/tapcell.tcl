# Taps and end caps

# Taps every 25 um keep each cell within 12.5 um of one, well inside the kit's
# 30 um. Rows stop short of the register files by the keep-out.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
