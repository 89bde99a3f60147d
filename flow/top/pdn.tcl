source $::env(TOP_FLOW)/libraries.tcl
read_db $::env(TOP_OUT)/2_2_scan.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/settings.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own rows; m6 is kept sparse because it carries the spine
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# mesh over the whole die, with m7 straps that also land on the slices' m6 supply pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.6 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4 -extend_to_boundary

# the cut pitches keep v6 and v7 at the 45 nm spacing of the rule deck and v8 off the grid trap of the gds writer
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -cells media_slice -voltage_domains CORE -halo 2
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# pins go in once the straps that they must keep clear of are known
source $::env(TOP_FLOW)/pins.tcl

write_db $::env(TOP_OUT)/2_3_pdn.odb
write_def $::env(TOP_OUT)/2_3_pdn.def
