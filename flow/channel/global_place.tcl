# First global placement, timing driven, before the chains are stitched
source flow/channel/setup.tcl
open_stage 4_scan_swap

# The target density sits a little above the planned utilization, so the
# placer spreads the logic over the whole core between the SRAM columns.
global_placement -timing_driven -density 0.68 -skip_io

save_stage 5_global_place
