# ==========================================================================
# nhr_part_shift.sdc : partition constraints, scan shift mode
# ==========================================================================
# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Shift clock
# --------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift: every scan flop takes SI, and the clock gates and SRAM bypass are
# in test mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# --------------------------------------------------------------------------
# Port electrical environment
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets a quarter of the shift period at the partition pin, as the
# top's scan ports do at its own pins.
set_input_delay  {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
