source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 along the rows
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps over cells and macros, M7 straps, M8 and M9 meshes under the bumps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.2
# M8 and M9 carry power only, so their straps take the widest metal that the rules allow
# (2 um) at the wide-metal spacing (1 um): a third of each layer for each net
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Cut pitches keep the via arrays to the deck's spacing: V6 cuts 45 nm apart and the
# V8 arrays of the wide M8 and M9 straps on their own pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins are M4 stripes, joined by the M5 straps that cross them
define_pdn_grid -macro -name macros -default -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} \
    -orient {R0 MY MX R180}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -dont_add_pins -failed_via_report $reports/pdn_failed_vias.rpt
check_power_grid -net VDD -floorplanning -dont_require_terminals -error_file $reports/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -dont_require_terminals -error_file $reports/pdn_VSS.rpt

source [file join [file dirname [info script]] bumps.tcl]
save_stage 2_3_pdn
