# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 under the rows, straps on M5 to M7, and meshes on M8 and M9 that take the bumps. The M5
# straps stand at half the M6 pitch, so that each rail reaches a via stack to M5 every 2.7 um for each supply: at
# 5.4 um the cells' own current in M1 to M5 made the memory test's worst drop, at the row ends beside the bitmap
# macro, larger than the workload's
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 carry only power and spread the bumps' current over the rows, where most of the static drop arises.
# Their straps take the widest metal that the rules allow (2.0 um, 1.0 um apart at that width) on a pitch that
# divides the 50 um bump pitch. The offset puts three straps of each supply under every 16 um pad.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.61
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.61
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# wider cut pitches keep the via arrays within the spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
