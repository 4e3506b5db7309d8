# ==========================================================================
# nhr_part_west.toml : sign-off configuration of the west-arm partition
# ==========================================================================

include = "signoff/nhr_part_west.limits.toml"
design  = "designs/nhr_part_west.json"

[files]
synth = "build/nhr_part_west/synth.v"
def   = "build/nhr_part_west/final.def"
gds   = "build/nhr_part_west/final.gds"

# ==========================================================================
# Port budgets
# ==========================================================================

# Derived in the block specification from the top's 470 ps input and 377 ps
# output budgets plus the bus strip's crossing; configuration, BIST, reset
# and scan ports split the period 70/30 with the top's registers. The first
# entry that matches a port binds it.
[[timing.port]]
name      = ["desc_valid", "desc_data*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["hdr_valid", "hdr_data*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["sdc/nhr_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/nhr_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/nhr_part_mbist.sdc"]

# ==========================================================================
# SRAM models
# ==========================================================================

# Each SRAM's power is its stated read figure in the limits alone: its view
# is the kit's with the Liberty power left out (make sram-views).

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
# Partition bench
# ==========================================================================

# The top-level bench cannot see this partition's configuration response or
# its SRAM enables, so this bench drives the partition alone as pipe 6.
# The idle run reads its quiet window from +sram_quiet, and the SRAM models
# report any chip enable inside it. The count run places exactly N slots in
# the window of +sram_count, and each SRAM model must count N enables there.
[[extra_bench]]
top      = "nhr_part_west_tb"
files    = ["tb/nhr_part_bench.sv", "tb/nhr_part_west_tb.sv"]
plusargs = ["+test=response", "+test=idle +sram_quiet=600:900", "+test=count +sram_count=600:900:120"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ==========================================================================
# Committed views
# ==========================================================================

# The abstract and Liberty in views/ that integration reads, against the
# copies that make handoff takes from this layout's views.
[[rebuilt]]
committed = "views/nhr_part_west.lef"
built     = "build/handoff/nhr_part_west/nhr_part_west.lef"

[[rebuilt]]
committed = "views/nhr_part_west_*.lib"
built     = "build/handoff/nhr_part_west/nhr_part_west_*.lib"

# ==========================================================================
# Structure
# ==========================================================================

[[allow]]
what   = "unread_input"
names  = ["desc_data[329]", "desc_data[330]", "desc_data[331]", "desc_data[332]", "desc_data[333]"]
reason = "reserved descriptor bits, which the interface specification says are ignored"
