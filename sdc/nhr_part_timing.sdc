# ==========================================================================
# nhr_part_timing.sdc : partition clock, derates and port budgets
# ==========================================================================
# Times in ps, capacitances in fF.

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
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
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor, from the route lookup across the bus strip. The top's pin
# budget is 470 ps; the strip adds the top's port buffer and about 14 um of
# M5 up to the partition pin, 30 ps at the slow corner, so 500 ps here.
set descriptor [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$outside -max 500 $descriptor
set_input_delay  {*}$outside -min 0   $descriptor

# Header, to the packet editor. The top's pin budget is 377 ps; the 2 um
# inner margin and the top's port buffer take 23 ps, so 400 ps here.
set header [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -max 400 $header
set_output_delay {*}$outside -min 0   $header

# Configuration, BIST, reset and scan run register to register through the
# top. The period is split 70 to 30: the top takes 660 ps for its register,
# the strip wire and repeaters, and the partition keeps 283 ps less the
# uncertainty for its pin register.
set control_in [get_ports {cfg_cmd_* cfg_reply_* bist_start rst_n pipe_id[*] scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -max 660 $control_in
set_input_delay  {*}$outside -min 0   $control_in

set control_out [get_ports {cfg_req_* cfg_rsp_* bist_done bist_fail bist_fail_mem[*] scan_out[*]}]
set_output_delay {*}$outside -max 660 $control_out
set_output_delay {*}$outside -min 0   $control_out
