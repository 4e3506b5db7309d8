# ==========================================================================
# synth.tcl : gatesyn synthesis of one Bremen-NHR block
# ==========================================================================

set top      $::env(DESIGN)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the SRAM views in ns and pF
# come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Plain flops must map to cells that have a scan twin (DFFHQx4 has none),
# and the scan twins themselves come in by the swap after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# --------------------------------------------------------------------------
# Register rules
# --------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that sign-off
# can pair it with the netlist; equal and constant registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_rtl -top $top -include rtl $::env(SYNTH_FILES)
link_design

# Instantiated clock gates stay, also those held open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages

report_results                   > $reports/synth_results.rpt
report_cell_usage                > $reports/synth_cells.rpt
report_checks -path_count 20     > $reports/synth_paths.rpt
write_register_record            $results/synth_registers.tsv
write_netlist                    $results/synth.v
