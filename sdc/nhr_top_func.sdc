# ==========================================================================
# nhr_top_func.sdc : top constraints, functional mode
# ==========================================================================
# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk -period 943   [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
set_max_transition 320 [all_outputs]

# --------------------------------------------------------------------------
# Core ports, clk
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Descriptors from the route lookup, reset and scan in
set core_inputs [get_ports {desc_valid* desc_data* rst_n scan_en scan_mode scan_in*}]
set_input_delay  {*}$core_clock -max 470 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs

# Headers to the packet editor and scan out
set core_outputs [get_ports {hdr_valid* hdr_data* scan_out*}]
set_output_delay {*}$core_clock -max 377 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# --------------------------------------------------------------------------
# Test access port, tck
# --------------------------------------------------------------------------

set test_clock  [at_mean_arrival tck]
set tap_inputs  [get_ports {tms tdi trst_n}]
set tap_outputs [get_ports tdo]
set_input_delay  {*}$test_clock -max 16000 $tap_inputs
set_input_delay  {*}$test_clock -min 0     $tap_inputs
set_output_delay {*}$test_clock -max 16000 $tap_outputs
set_output_delay {*}$test_clock -min 0     $tap_outputs

# --------------------------------------------------------------------------
# Crossings between tck and clk
# --------------------------------------------------------------------------

# BIST start bits cross into clk through two-stage synchronizers. One core
# period bounds the wire to the first stage so that it resolves within a
# cycle, and hold across the asynchronous boundary has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done, fail and mem cross into tck through two-stage synchronizers.
# The same bound keeps the far partitions' bits within one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
