# ==========================================================================
# nhr_part_func.sdc : partition constraints, functional mode
# ==========================================================================
# Times in ps, capacitances in fF.

# The timing views of the partition are written from the timing file alone,
# without the port drivers and loads below, which the top supplies itself.
source [file join [file dirname [info script]] nhr_part_timing.sdc]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# --------------------------------------------------------------------------
# Port electrical environment
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
