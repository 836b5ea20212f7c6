add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps as in the slice, then M7 straps over the whole die and an M8 and M9 mesh
# the drop analysis takes each slice's current at its centre, so every slice centre needs an M7 pair within a few um
# M7 pairs every 2.7 um, half the slices' M6 pitch, give each M6 pin pair a crossing at that spacing, and the top has
# no signal wires on M7 to lose
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $::env(MESH_PITCH) -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $::env(MESH_PITCH) -offset 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut pitches on V6 and V8 break the deck's via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, whose M6 supply pins meet the M7 straps passing over them
set halo $::env(MACRO_HALO)
define_pdn_grid -name slices -voltage_domains CORE -macro -cells eye_slice -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
