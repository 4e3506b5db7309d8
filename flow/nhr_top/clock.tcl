# ==========================================================================
# clock.tcl : nhr_top clock tree settings
# ==========================================================================

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The core clock runs from the elbow along both arms, up to 450 um, so the
# trunk takes the strongest buffers.
set clock_root      BUFx12f_ASAP7_75t_R
set clock_buffers   {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew      30
set clock_ndr       root_only
set sram_clock_pin  clk
