# Power grid: M1 and M2 rails, M5 and M6 straps, pins on the M6 straps
source flow/channel/setup.tcl
open_stage 2_taps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The straps run over the SRAMs too, whose own M4 rails take vias from M5.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 2.7 um apart: the clock tree's drivers draw their
# current from a few rows, and with 5.4 um between the rails' vias to M5
# the drop beside them reached 0.53%, over the partition's 0.5%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 3_power
