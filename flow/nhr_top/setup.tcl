# ==========================================================================
# setup.tcl : nhr_top layout settings
# ==========================================================================

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set_dont_use $::env(DONT_USE)

# --------------------------------------------------------------------------
# Power-only layers
# --------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. Sign-off takes them at M7's 0.401 ohm a square, which at their
# 0.04 um minimum width is 10.0 ohm/um.
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1.4e-1

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Signals up to M7, which alone crosses the partitions; M8 and M9 carry
# the supply only. The global router keeps 5% of each layer in hand,
# where the partitions keep 25%. The command bus takes a repeater for each
# bit at every partition's side pins, and with 25% the strip overflowed at
# the channel mouths by 861 tracks, on gcell edges that all had free
# tracks. At 10% the hold buffers of the repair on global routes still
# overflowed it by 379 tracks.
set signal_layers    M2-M7
set clock_layers     M4-M7
set route_adjustment 0.05

# The design repair on global routes is left out. It buffered 8,937 nets
# into or over the partitions against switching neighbours, which no limit
# asks for, and the strip then overflowed by 14,276 tracks. With that part
# of it off, it found no net over a slew, capacitance or fanout limit.
set repair_on_routes 0

# The partition clock pins are set again on the global routes, which put the
# west partitions' registers 40 ps earlier against the top's own than the
# placement's estimate did.
set route_tree_script $::env(BLOCK_DIR)/partition_clock.tcl

# M2 and M3 bands along the partitions' row edges keep the top's vias off
# the partitions' edge rails.
set route_obstruction_script $::env(BLOCK_DIR)/route_obstructions.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Most of the core is strip and channel around fixed blocks, so a low
# density lets the bus registers spread along the strips.
set place_density 0.60

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# A hold margin below zero has the repair mend only the ends that miss
# hold. At zero and above it also pads ends that meet it narrowly, and on
# global routes one end 0.05 ps short then took 2,537 buffers, at 10 ps
# 429 ends took 4,885, and both overflowed the strips.
set setup_margin 0
set hold_margin  -0.001

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# The top's own chains are scan_in and scan_out 32 and 33; the lower bits
# belong to the partitions.
set scan_chains {32 33}

# The registers on tck, those of the test access port and the synchronizers
# and held copies of the BIST status bits, stay out of the chains, which
# shift on clk alone.
# Most of the port's registers reset on trst_n asynchronously and have no
# scan twin, and the port is tested through its own pins. The first stage
# of the BIST start synchronizer stays out too: stitched by location, a
# chain ended on it, and its output then reached the scan port besides the
# second stage.
set scan_exempt {u_tap.* u_bist_ctrl.u_status_sync.* u_bist_ctrl.status_* u_bist_ctrl.u_start_sync.meta_q*}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
