# ==========================================================================
# config.mk : nhr_top build settings
# ==========================================================================

DESIGN          = nhr_top

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------

VERILOG_FILES  ?= rtl/nhr_pkg.sv \
                  rtl/nhr_clock_gate.sv \
                  rtl/nhr_sync.sv \
                  rtl/nhr_reset_pipe.sv \
                  rtl/nhr_cfg_decoder.sv \
                  rtl/nhr_template_master.sv \
                  rtl/nhr_reply_gather.sv \
                  rtl/nhr_tap.sv \
                  rtl/nhr_bist_ctrl.sv \
                  rtl/nhr_top.sv
SDC_FLOW        = sdc/nhr_top_flow.sdc
SDC_SOURCED     = sdc/nhr_top_func.sdc

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

VT              = R L
SRAMS           =

# The partitions are hardened blocks, read as their abstracts.
BLOCKS          = nhr_part_south nhr_part_west
BLOCK_LEFS         ?= $(foreach b,$(BLOCKS),build/$(b)/views/$(b).lef)
BLOCK_SLOW_LIBS    ?= $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_slow.lib)
BLOCK_FAST_LIBS    ?= $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_fast.lib)
BLOCK_TYPICAL_LIBS ?= $(foreach b,$(BLOCKS),build/$(b)/views/$(b)_typical.lib)
BLOCK_GDS          ?= $(foreach b,$(BLOCKS),build/$(b)/final.gds)

# The partitions' SRAMs, for timing across the levels
PART_SRAMS      = fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeram7_128x64

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_EFFORT    = medium

# Plain flops must map to a cell with a scan twin. The test access port's
# registers alone need the set/reset flop for trst_n; they have no scan
# twin and stay out of the chains.
SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
