# ==========================================================================
# setup.tcl : libraries, design and constraints for every stage
# ==========================================================================

source $::env(FLOW_COMMON)/checks.tcl

# --------------------------------------------------------------------------
# Timing libraries
# --------------------------------------------------------------------------

define_corners slow fast

foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN)
}

flow::read_sdc_checked $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Wire parasitics
# --------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value (51 ohm/um) is a mix of low layers, while
# the tree runs on M4 and M5 (19 ohm/um on M5).
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Block settings
# --------------------------------------------------------------------------

source $::env(BLOCK_DIR)/setup.tcl
