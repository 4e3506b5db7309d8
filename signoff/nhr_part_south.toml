# ==========================================================================
# nhr_part_south.toml : sign-off configuration of the south-arm partition
# ==========================================================================

include = "signoff/nhr_part_south.limits.toml"
design  = "designs/nhr_part_south.json"

[files]
synth = "build/nhr_part_south/synth.v"
def   = "build/nhr_part_south/final.def"
gds   = "build/nhr_part_south/final.gds"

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

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
