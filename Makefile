# ==========================================================================
# Makefile : Bremen-NHR implementation flow
# ==========================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := ci-flow
.DELETE_ON_ERROR:

include tools/tools.mk

FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        := $(PLATFORM_DIR)/lef

MAIN_BLOCK     := nhr_part_south

# ==========================================================================
# Entry points
# ==========================================================================

.PHONY: ci-flow

ci-flow:
	$(MAKE) --no-print-directory BLOCK=$(MAIN_BLOCK) place check-floorplan

synth-%:
	$(MAKE) --no-print-directory BLOCK=$* synth

floorplan-%:
	$(MAKE) --no-print-directory BLOCK=$* floorplan

place-%:
	$(MAKE) --no-print-directory BLOCK=$* place

check-floorplan-%:
	$(MAKE) --no-print-directory BLOCK=$* check-floorplan

clean-%:
	rm -rf build/$*

# ==========================================================================
# One block
# ==========================================================================

ifdef BLOCK

include flow/$(BLOCK)/config.mk

BUILD          := build/$(BLOCK)
REPORTS        := $(BUILD)/reports
LOGS           := $(BUILD)/logs

# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------

# Liberty of the chosen Vt flavours at one corner: $(call cell_libs,SS)
cell_libs = $(foreach vt,$(VT), \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

TECH_LEF       := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS        := $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS      := $(foreach sram,$(SRAMS),$(LEF_DIR)/$(sram).lef)
SRAM_LIBS      := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

# Hardened blocks inside this one come as the abstracts of their own runs
# (BLOCK_LEFS, BLOCK_SLOW_LIBS, BLOCK_FAST_LIBS in the block's config.mk).
# The SRAMs have a typical view only, which serves both corners.
MACRO_LEFS     := $(SRAM_LEFS) $(BLOCK_LEFS)
MACRO_LIBS     := $(SRAM_LIBS) $(BLOCK_SLOW_LIBS)
SYNTH_LIBS     := $(call cell_libs,SS)
SLOW_LIBS      := $(call cell_libs,SS) $(SRAM_LIBS) $(BLOCK_SLOW_LIBS)
FAST_LIBS      := $(call cell_libs,FF) $(SRAM_LIBS) $(BLOCK_FAST_LIBS)
BLOCK_VIEWS    := $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)

export DESIGN BLOCK THREADS SYNTH_EFFORT PLATFORM_DIR TECH_LEF SC_LEFS
export MACRO_LEFS MACRO_LIBS SYNTH_LIBS SLOW_LIBS FAST_LIBS
export SYNTH_DONT_USE DONT_USE

export SYNTH_FILES     = $(VERILOG_FILES)
export SYNTH_SDC       = $(SDC_FLOW)
export SDC_FILE        = $(SDC_FLOW)
export FLOW_COMMON     = flow/common
export BLOCK_DIR       = flow/$(BLOCK)
export RESULTS_DIR     = $(BUILD)
export REPORTS_DIR     = $(REPORTS)

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds a digest of the input files, the settings and the tool
# versions, and is rewritten only when that digest differs, so make's date
# test on the stamp follows content: $(call stamp,FILES,VARIABLES).
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$(strip $($(v)))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

SDC_FILES      := $(SDC_FLOW) $(SDC_SOURCED)
KIT_VARS       := PLATFORM_DIR VT SRAMS TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS DONT_USE
SETUP_TCL      := flow/common/setup.tcl flow/common/checks.tcl flow/$(BLOCK)/setup.tcl
FLOORPLAN_TCL  := $(SETUP_TCL) flow/common/floorplan.tcl flow/common/layout.tcl flow/common/pdn.tcl \
                  flow/common/scan_swap.tcl flow/$(BLOCK)/floorplan.tcl
PLACE_TCL      := $(SETUP_TCL) flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/report.tcl

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(BLOCK_SLOW_LIBS), \
	  DESIGN VERILOG_FILES SYNTH_LIBS MACRO_LIBS SYNTH_DONT_USE SYNTH_EFFORT SYNTH_VERSION THREADS)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(SDC_FILES) $(FLOORPLAN_TCL) $(BLOCK_VIEWS), \
	  DESIGN $(KIT_VARS) PNR_VERSION THREADS)

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(SDC_FILES) $(PLACE_TCL) $(BLOCK_VIEWS), \
	  DESIGN $(KIT_VARS) PNR_VERSION THREADS)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

.PHONY: synth floorplan place check-floorplan

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE_INPUT=$(BUILD)/synth.v $(PNR_RUN) flow/common/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE_INPUT=$(BUILD)/floorplan.odb $(PNR_RUN) flow/common/place.tcl 2>&1 | tee $(LOGS)/place.log

# CHECK_DEF=FILE holds another layout of the block to the same targets.
CHECK_DEF      ?= $(BUILD)/placed.def

check-floorplan: $(BUILD)/placed.odb
	CHECK_DEF=$(CHECK_DEF) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

endif
