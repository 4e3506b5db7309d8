# ==========================================================================
# floorplan.tcl : nhr_part_south outline, SRAM columns, grid and pins
# ==========================================================================

source $::env(FLOW_COMMON)/layout.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The height holds the west column, a pocket for the side pins below three
# SRAMs (42 + 2 x 42 + 21.6 um and two gaps of 0.54 um, 148.68 um), between
# an input band of 50 rows (13.5 um) and an output band of 25 rows (6.84 um
# with the rest of the row grid), 626 rows in all. The pocket is 42 um deep
# because the 561 side pins need 54 um of the west edge at two M4 tracks a
# pin, and the edge is free only below the next-hop banks.
#
# The width follows from the first placement at 53% utilization: 3,270 um2
# of placed cells and taps and 3,896 um2 of SRAM need a core of 13,520 um2,
# which at 169.02 um is 80.03 um or 1,482 sites.
set core_width  80.028
set core_height 169.02

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# SRAM columns
# --------------------------------------------------------------------------

# The macros' pins all lie on their left edge. The west column is mirrored
# (MY) so that its pins face east into the logic, the east column stays R0
# with its pins facing west. Both columns stand flush against the core edge,
# so no cell lies between a macro and the edge. Each macro stands two rows
# (0.54 um) above the one below it: abutted, the router broke M4 spacing at
# three pins near the top end of the lower macro.
#
# The VNI map stands in the logic, 14 um east of the next-hop banks' pin
# face, with its pins facing west into the pocket below the banks that
# takes the configuration pins. Against the banks' pin face it closed that
# pocket to all but the input band, whose 13.5 um carry about 490
# horizontal tracks for the 539 side nets, and global routing failed there.
# The reply registers sit in the pocket beside their ports and feed the
# output band through the mouth above it; at 11.3 um that mouth overflowed
# on M3 and M5.
set input_band 13.5
set macro_gap  0.54
set row_1      $input_band
set row_2      [expr {$row_1 + 42.0}]
set row_3      [expr {$row_2 + 42.0 + $macro_gap}]
set row_4      [expr {$row_3 + 42.0 + $macro_gap}]
set pin_face   16.72
set mouth      14.0
set vni_x      [expr {$pin_face + $mouth}]

place_macro -macro_name [flow::find_sram fakeram7_256x34 *u_vni*] \
    -location [list $vni_x $row_1] -orientation R0
place_macro -macro_name [flow::find_sram fakeram_256x64 *u_next_hop0*] \
    -location [list 0 $row_2] -orientation MY
place_macro -macro_name [flow::find_sram fakeram_256x64 *u_next_hop1*] \
    -location [list 0 $row_3] -orientation MY
place_macro -macro_name [flow::find_sram fakeram7_128x64 *u_rewrite*] \
    -location [list 0 $row_4] -orientation MY

place_macro -macro_name [flow::find_sram fakeram_256x64 *u_endpoint*] \
    -location [list [expr {$core_width - 16.72}] $row_1] -orientation R0
place_macro -macro_name [flow::find_sram fakeram7_256x32 *u_group*] \
    -location [list [expr {$core_width - 8.36}] [expr {$row_2 + $macro_gap}]] -orientation R0
place_macro -macro_name [flow::find_sram fakeram_256x64 *u_member*] \
    -location [list [expr {$core_width - 16.72}] [expr {$row_3 + $macro_gap}]] -orientation R0

# The 0.53 um slit between the two next-hop banks leads nowhere, yet the
# global router counted its M2 tracks and overfilled them at the banks'
# pin face. A blockage on M2 takes the slit out of routing and keeps the
# gap that the M4 pins need.
set block      [ord::get_db_block]
set lower_bank [[$block findInst [flow::find_sram fakeram_256x64 *u_next_hop0*]] getBBox]
set upper_bank [[$block findInst [flow::find_sram fakeram_256x64 *u_next_hop1*]] getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M2] \
    [$lower_bank xMin] [$lower_bank yMax] [$lower_bank xMax] [$upper_bank yMin]

# --------------------------------------------------------------------------
# Channel mouths
# --------------------------------------------------------------------------

# Traffic between the pocket and the core passes the VNI map's south-west
# corner in the input band and the mouth between the next-hop banks' pin
# face and the VNI map's top. Global routing overflowed at both, so the
# placer fills them to 40 % at most.
create_blockage -region [list [expr {$vni_x - 6.0}] 0.0 [expr {$vni_x + 2.0}] $input_band] -max_density 40
create_blockage -region [list $pin_face [expr {$row_2 - 6.0}] $vni_x [expr {$row_2 + 3.0}]] \
    -max_density 40

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# A 2 um halo keeps rows off the macros; the kit's 25 um tap step leaves
# every cell well within 30 um of a tap, in the short rows too.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2 -halo_width_y 2

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# The first M5 strap pair stands 2.2 um in from the west edge, outside the
# 2 um deep window of the M4 side pins.
set m5_offset       2.2
set rail_end_straps all
source $::env(FLOW_COMMON)/pdn.tcl

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Descriptor on the outer (south) edge and header on the inner (north) edge,
# both on M5 and in the windows between the M5 strap pairs. The input band
# spans the whole width, so the descriptor takes three tracks a pin; the
# 545 header pins take two.
flow::place_pin_row [flow::port_names desc_valid desc_data*] bottom M5 2.0 [expr {$core_width - 2.0}] 0.144
flow::place_pin_row [flow::port_names hdr_valid hdr_data*] top M5 2.0 [expr {$core_width - 2.0}] 0.096

# Configuration, BIST, scan, reset and clock on the west edge toward the
# elbow, from the south-west corner up, on M4. The clock is nearest the
# corner; the reply bus, which feeds the output band, comes last.
set side_pins [flow::port_names clk rst_n scan_en scan_mode scan_in* scan_out* pipe_id* \
    bist_start bist_done bist_fail bist_fail_mem* cfg_req_valid cfg_req_data* \
    cfg_cmd_valid cfg_cmd_write cfg_cmd_table* cfg_cmd_pipe* cfg_cmd_all cfg_cmd_addr* \
    cfg_cmd_data* cfg_rsp_valid cfg_rsp_data* cfg_reply_valid cfg_reply_status* cfg_reply_data*]
flow::place_pin_row $side_pins left M4 0.2 [expr {$row_2 - 0.3}] 0.096
