# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# Read the slow corner first, since it sets the units
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SLOW_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF) $env(SC_LEF)

# Keep every register of the source
# The rtl check of sign-off follows registers by name, so constant or equal ones must stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the sources
read_rtl -top $top {*}$env(SYNTH_RTL)
foreach box $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $box
}

# Constrain
# The constraints source the sign-off procedures for port budgets from this folder.
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# Build, with the stages for the equivalence check
synthesize -stages $out/stages

# Write the netlist and the reference
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v

# Record cells and slack
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
