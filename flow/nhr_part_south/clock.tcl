# ==========================================================================
# clock.tcl : nhr_part_south clock tree settings
# ==========================================================================

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# LVT buffers keep the insertion delay, and with it the spread between the
# corners, short.
set clock_root      BUFx12f_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew      30
set clock_ndr       root_only
set sram_clock_pin  clk

# Leaves of up to 64 pins spread over the crowded pocket reached 88.5 ps of
# clock slew at the typical corner once routed (limit 60 ps). Smaller and
# tighter leaf clusters with a sink slew aim keep the routed edges sharp.
set clock_leaf_options {-max_sink_slew 40 -sink_clustering_size 24 -sink_clustering_max_diameter 20}

