# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over cells and SRAMs, and the M8 and M9 mesh that the
# block's supply pins sit on.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps carry a whole 21.6 um column to M8, so they take twice the metal that the drop
# budget alone asks for (power plan, drop by stage): two straps of 0.544 um for each net in
# every column, since the kit allows M7 no wider than 0.64 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widen the default via arrays, which break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs' supply pins lie on M4 and join the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
