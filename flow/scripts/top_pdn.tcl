add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells, rails and M5 and M6 straps, under an M8 and M9 mesh over the whole die
# the straps join the mesh from M5 up to M8, since stacks from M6 to M9 leave pdngen with channels it cannot repair
# cuts through V6 and between M8 and M9 need a wider pitch than pdngen's default to meet the via spacing rules
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $::env(MESH_PITCH) -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $::env(MESH_PITCH) -offset 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, joined from the mesh down to their M6 supply pins
set halo $::env(MACRO_HALO)
define_pdn_grid -name slices -voltage_domains CORE -macro -cells eye_slice -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.078 0.078}
