# ==========================================================================
# nhr_top.toml : sign-off configuration of the top level
# ==========================================================================

include = ["signoff/nhr_top.limits.toml", "signoff/nhr_top.bumps.toml"]
design  = "designs/nhr_top.json"

# The top reads a 180 MB DEF with its fill, so every tool gets three times
# its usual time.
patience = 3

[files]
synth = "build/nhr_top/synth.v"
def   = "build/nhr_top/final.def"
gds   = "build/nhr_top/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["sdc/nhr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/nhr_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/nhr_top_mbist.sdc"]

# ==========================================================================
# Partitions and SRAM models
# ==========================================================================

[[macro]]
name = "nhr_part_south"
lef  = "build/nhr_part_south/views/nhr_part_south.lef"
gds  = "build/nhr_part_south/final.gds"
lib  = { slow = "build/nhr_part_south/views/nhr_part_south_slow.lib", fast = "build/nhr_part_south/views/nhr_part_south_fast.lib", typical = "build/nhr_part_south/views/nhr_part_south_typical.lib" }

[[macro]]
name = "nhr_part_west"
lef  = "build/nhr_part_west/views/nhr_part_west.lef"
gds  = "build/nhr_part_west/final.gds"
lib  = { slow = "build/nhr_part_west/views/nhr_part_west_slow.lib", fast = "build/nhr_part_west/views/nhr_part_west_fast.lib", typical = "build/nhr_part_west/views/nhr_part_west_typical.lib" }

# SRAM views as at the partitions, with the Liberty power left out
[[macro]]
name  = "fakeram_256x64"
lib   = { typical = "build/sram_views/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
lib   = { typical = "build/sram_views/fakeram7_256x34.lib" }
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_256x32"
lib   = { typical = "build/sram_views/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
lib   = { typical = "build/sram_views/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ==========================================================================
# Clock-domain crossings
# ==========================================================================

# tck to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_ctrl"]
reason = "BIST start bits, written by the test access port at the falling tck edge in Update-DR and held through the run, enter clk through the two-stage synchronizer u_bist_ctrl.u_start_sync"

# clk to tck
[[crossing]]
scheme = "synchroniser"
from   = ["g_south[*].u_part.bist_done", "g_south[*].u_part.bist_fail", "g_south[*].u_part.bist_fail_mem",
          "g_west[*].u_part.bist_done", "g_west[*].u_part.bist_fail", "g_west[*].u_part.bist_fail_mem"]
reason = "each partition's BIST done, fail and failing-memory bits enter tck through the two-stage synchronizer u_bist_ctrl.u_status_sync. They change together at the end of a run and at rst_n, and the test access port reads a pipe's bits from u_bist_ctrl.status_held_q, which takes them only when two successive synchronized samples agree, so a capture never mixes an old and a new result"

# Test reset
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "trst_n is the test access port's asynchronous reset, as the interface specification states. It clears the port's state, instruction and BIST control registers on tck and reaches no register on clk."
