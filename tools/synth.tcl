# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $env(SYNTH_WIRE_RC)
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN RULES
# Registers keep their names and polarity so that the layout's scan swap and the equivalence checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in name only, so that every cell carries its unit's path.
set_keep_hierarchy -all -across

# SOURCES
read_rtl -top $env(SYNTH_TOP) $env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT)

# REPORTS
set reports $env(SYNTH_REPORTS)
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
write_register_record $reports/registers.tsv
write_netlist -flat -paths $env(SYNTH_NETLIST)
