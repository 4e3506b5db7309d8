# ==========================================================================
# config.mk : nhr_part_west build settings
# ==========================================================================

DESIGN          = nhr_part_west

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------

VERILOG_FILES  ?= rtl/nhr_pkg.sv \
                  rtl/nhr_clock_gate.sv \
                  rtl/nhr_sram_256x34.sv \
                  rtl/nhr_sram_256x64.sv \
                  rtl/nhr_sram_256x32.sv \
                  rtl/nhr_sram_128x64.sv \
                  rtl/nhr_flow_hash.sv \
                  rtl/nhr_cfg_slave.sv \
                  rtl/nhr_mbist.sv \
                  rtl/nhr_table_walk.sv \
                  rtl/nhr_ecmp_select.sv \
                  rtl/nhr_template_store.sv \
                  rtl/nhr_header_builder.sv \
                  rtl/nhr_output_stage.sv \
                  rtl/nhr_pipe.sv \
                  rtl/nhr_part_west.sv
SDC_FLOW        = sdc/nhr_part_flow.sdc
SDC_SOURCED     = sdc/nhr_part_func.sdc sdc/nhr_part_timing.sdc
SDC_VIEWS       = sdc/nhr_part_timing.sdc

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

VT              = L R
SRAMS           = fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_EFFORT    = medium

# Plain flops must map to a cell with a scan twin: DFFHQx4, DFFLQx4 and the
# set/reset flop have none. Scan flops and clock gates come in by name only.
SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

CLOCK_PORTS     = clk
SCAN_ENABLE     = scan_en
SCAN_OUTPUTS    = scan_out
