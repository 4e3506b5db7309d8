# ==========================================================================
# nhr_top_flow.sdc : top constraints for synthesis and layout
# ==========================================================================
# The functional constraints with scan_en and scan_mode left free, so that
# shift paths behind clock gates are timed and their hold repaired.

source [file join [file dirname [info script]] nhr_top_func.sdc]

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# scan_en and scan_mode stand still in func and mbist and change only under
# the 10 ns shift clock, more than ten core periods, so their port paths get
# ten periods here.
set_multicycle_path 10 -setup -from [get_ports {scan_en scan_mode}]
set_multicycle_path 9  -hold  -from [get_ports {scan_en scan_mode}]
