# ==========================================================================
# clock.tcl : nhr_top clock tree settings
# ==========================================================================

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The core clock runs from the elbow along both arms, up to 450 um, so the
# trunk takes the strongest buffers. They are LVT, as in the partitions, so
# that the top's latency scales between the corners as theirs does. After
# an RVT tree the repair added 5,875 hold buffers, after an LVT one 2,753.
set clock_root      BUFx12f_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew      30
set clock_ndr       root_only
set sram_clock_pin  clk

# The partitions stay sinks of the tree. The builder reads their clock pin
# to register latency from the views (max_clock_tree_path) and aims to give
# the top's own registers the same arrival.
set tree_sink_masters {nhr_part_south nhr_part_west}

# Each partition pin is set after the tree, between the hold limits of its
# descriptor and header ports.
set tree_script $::env(BLOCK_DIR)/partition_clock.tcl
