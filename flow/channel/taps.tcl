# Well taps and end caps
source flow/channel/setup.tcl
open_stage 1_floorplan

# Taps every 25 um keep every cell inside the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

save_stage 2_taps
