# ==========================================================================
# floorplan.tcl : nhr_part_west outline, SRAM row, grid and pins
# ==========================================================================

source $::env(FLOW_COMMON)/layout.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The width is the depth of the south partition (169.02 um, 3,130 sites),
# so that both arms of the L are equally deep. The height follows from the
# first placement at 53% utilization: 3,284 um2 of placed cells and taps and
# 3,896 um2 of SRAM need 13,547 um2, which at 169.02 um is 297 rows
# (80.19 um).
set core_width  169.02
set core_height 80.19

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# SRAM row
# --------------------------------------------------------------------------

# The 42 um macros fit only as one row through the middle, in walk order
# from the descriptor edge. The row stands at 19.2 um, on the M4 track
# grid that place_macro snaps the macros to, just above row 71 (19.17 um).
# All stay R0 with their pins on the west face, and each has the gap west
# of it for its pin mux and the logic that reads it: 10.8 um before the
# VNI map (input band included), then 6, 5, 8, 7, 9 (the ECMP multiply)
# and 8 um. The 14.3 um east of the MAC rewrite table hold the output
# registers. The SRAMs take 100.89 um of the width, the gaps 68.13 um.
set row_bottom 19.2
set x 10.8
set mouths {}

foreach {master pattern gap} {
    fakeram7_256x34 *u_vni*       6.0
    fakeram_256x64  *u_next_hop0* 5.0
    fakeram_256x64  *u_next_hop1* 8.0
    fakeram_256x64  *u_endpoint*  7.0
    fakeram7_256x32 *u_group*     9.0
    fakeram_256x64  *u_member*    8.0
    fakeram7_128x64 *u_rewrite*   0.0
} {
    set sram [flow::find_sram $master $pattern]
    place_macro -macro_name $sram -location [list $x $row_bottom] -orientation R0
    set width [expr {double([[[[ord::get_db_block] findInst $sram] getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$gap > 0} {
        lappend mouths [list [expr {$x + $width}] [expr {$x + $width + $gap}]]
    }
    set x [expr {$x + $width + $gap}]
}

# --------------------------------------------------------------------------
# Gap mouths
# --------------------------------------------------------------------------

# Traffic between the input band and each gap's pin mux passes the gap's
# foot, where global routing overflowed, so the placer fills the foot to
# 40 % at most, as in the south partition.
foreach mouth $mouths {
    lassign $mouth left right
    create_blockage -region [list $left [expr {$row_bottom - 6.0}] $right [expr {$row_bottom + 3.0}]] \
        -max_density 40
}

# Hold repair puts up to five buffers on each SRAM input, right at the pin
# face, and the last global-route overflow sat there after that repair. The
# placer leaves room for them in a 3 um band beyond the row halo.
flow::cap_pin_faces 2.0 3.0 50

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# A 2 um halo keeps rows off the macros; the kit's 25 um tap step leaves
# every cell well within 30 um of a tap, in the short rows of the gaps too.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 2 -halo_width_y 2

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# With the first M5 strap pair 2.2 um in, the last ends 4.5 um short of the
# east edge: both M4 pin windows, 2 um deep, stay clear.
set m5_offset       2.2
set rail_end_straps needed
source $::env(FLOW_COMMON)/pdn.tcl

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Descriptor on the outer (west) edge and header on the inner (east) edge,
# both on M4; no strap runs along those edges.
flow::place_pin_row [flow::port_names desc_valid desc_data*] left M4 1.0 [expr {$core_height - 1.0}] 0.144
flow::place_pin_row [flow::port_names hdr_valid hdr_data*] right M4 1.0 [expr {$core_height - 1.0}] 0.096

# Configuration, BIST, scan, reset and clock on the south edge toward the
# elbow, from the south-west corner east, on M5 between the strap pairs.
# Every east-bound net from them runs in the band under the SRAM row, and
# at two tracks a pin the row ended at 64 um, where global routing
# overflowed at the foot of the gap before the endpoint table. At three
# tracks a pin the row reaches 96 um and the nets enter the band along
# more of its length.
set side_pins [flow::port_names clk rst_n scan_en scan_mode scan_in* scan_out* pipe_id* \
    bist_start bist_done bist_fail bist_fail_mem* cfg_req_valid cfg_req_data* \
    cfg_cmd_valid cfg_cmd_write cfg_cmd_table* cfg_cmd_pipe* cfg_cmd_all cfg_cmd_addr* \
    cfg_cmd_data* cfg_rsp_valid cfg_rsp_data* cfg_reply_valid cfg_reply_status* cfg_reply_data*]
flow::place_pin_row $side_pins bottom M5 0.2 100.0 0.144
