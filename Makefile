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

.PHONY: ci ci-flow handoff

# Landing checks: function at every level, the main partition placed and
# proved against its RTL, early sign-off of every level
ci:
	scripts/ci.sh

ci-flow:
	$(MAKE) --no-print-directory BLOCK=$(MAIN_BLOCK) place check-floorplan

# Every level from its sources to GDS, each judged by one whole sign-off
# run of its own, partitions first, and each partition's scan shift
# simulation. Every level runs even where one before it failed; the target
# fails at the end if any did. SIGNOFF_TOP names the targets that build,
# sign off and check the top level, after the partitions whose views,
# netlists and sign-off reports it reads, and the four-state reset check.
PARTITIONS     := nhr_part_south nhr_part_west
SIGNOFF_TOP    ?= xcheck final-nhr_top signoff-nhr_top scan-sim-nhr_top channels-nhr_top \
                  slvt-nhr_top utilization-nhr_top ir-sum-nhr_top flat-ir-nhr_top \
                  flat-timing-nhr_top final-sim-nhr_top

# SIGNOFF_JOBS sets the sign-off command's cores apart from the flow's
# pinned THREADS. SIGNOFF_ARGS adds options such as --record to every run,
# and SIGNOFF_PARTITION_ARGS and SIGNOFF_TOP_ARGS to one kind of level, so
# that the partitions can run with --release while the top has open items.
SIGNOFF_JOBS           ?= $(THREADS)
SIGNOFF_ARGS           ?=
SIGNOFF_PARTITION_ARGS ?=
SIGNOFF_TOP_ARGS       ?=

.PHONY: signoff signoff-nhr_top sram-views

# Sign-off counts each SRAM at its stated read power alone, so it reads
# views of the kit's SRAMs without their Liberty power.
SIGNOFF_SRAMS  := fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeram7_128x64

sram-views:
	@for sram in $(SIGNOFF_SRAMS); do \
	  python3 scripts/sram_signoff_view.py --lib $(LIB_DIR)/$$sram.lib --out build/sram_views/$$sram.lib || exit 1; \
	done

signoff-nhr_top: sram-views
	signoff run signoff/nhr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_TOP_ARGS) --out build/signoff/nhr_top

signoff: sram-views
	status=0; \
	for block in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory BLOCK=$$block final abstract || { status=1; continue; }; \
	  signoff run signoff/$$block.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_PARTITION_ARGS) --out build/signoff/$$block || status=1; \
	  $(MAKE) --no-print-directory BLOCK=$$block scan-sim || status=1; \
	done; \
	for target in $(SIGNOFF_TOP); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

synth-%:
	$(MAKE) --no-print-directory BLOCK=$* synth

floorplan-%:
	$(MAKE) --no-print-directory BLOCK=$* floorplan

place-%:
	$(MAKE) --no-print-directory BLOCK=$* place

check-floorplan-%:
	$(MAKE) --no-print-directory BLOCK=$* check-floorplan

cts-%:
	$(MAKE) --no-print-directory BLOCK=$* cts

route-%:
	$(MAKE) --no-print-directory BLOCK=$* route

eco-%:
	$(MAKE) --no-print-directory BLOCK=$* eco

final-%:
	$(MAKE) --no-print-directory BLOCK=$* final

abstract-%:
	$(MAKE) --no-print-directory BLOCK=$* abstract

equiv-%:
	$(MAKE) --no-print-directory BLOCK=$* equiv

image-%:
	$(MAKE) --no-print-directory BLOCK=$* image

scan-sim-%:
	$(MAKE) --no-print-directory BLOCK=$* scan-sim

ir-estimate-%:
	$(MAKE) --no-print-directory BLOCK=$* ir-estimate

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
export CLOCK_PORTS SCAN_ENABLE SCAN_OUTPUTS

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
CTS_TCL        := $(SETUP_TCL) flow/common/cts.tcl flow/common/report.tcl flow/$(BLOCK)/clock.tcl
ROUTE_TCL      := $(SETUP_TCL) flow/common/route.tcl flow/common/report.tcl
ECO_TCL        := $(SETUP_TCL) flow/common/eco.tcl flow/common/report.tcl flow/$(BLOCK)/eco.tcl

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(BLOCK_SLOW_LIBS), \
	  DESIGN VERILOG_FILES SYNTH_LIBS MACRO_LIBS SYNTH_DONT_USE SYNTH_EFFORT SYNTH_VERSION THREADS)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(SDC_FILES) $(FLOORPLAN_TCL) $(BLOCK_VIEWS), \
	  DESIGN $(KIT_VARS) PNR_VERSION THREADS)

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(SDC_FILES) $(PLACE_TCL) $(BLOCK_VIEWS), \
	  DESIGN $(KIT_VARS) PNR_VERSION THREADS)

$(BUILD)/cts.stamp: $(BUILD)/placed.odb FORCE
	$(call stamp,$(BUILD)/placed.odb $(SDC_FILES) $(CTS_TCL) $(BLOCK_VIEWS), \
	  DESIGN $(KIT_VARS) PNR_VERSION THREADS)

$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(SDC_FILES) $(ROUTE_TCL) $(BLOCK_VIEWS), \
	  DESIGN $(KIT_VARS) PNR_VERSION THREADS)

$(BUILD)/eco.stamp: $(BUILD)/routed.odb FORCE
	$(call stamp,$(BUILD)/routed.odb $(SDC_FILES) $(ECO_TCL) $(BLOCK_VIEWS), \
	  DESIGN $(KIT_VARS) PNR_VERSION THREADS)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

.PHONY: synth floorplan place cts route eco final check-floorplan

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/final.odb
final: $(BUILD)/final.def $(BUILD)/final.gds

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE_INPUT=$(BUILD)/synth.v $(PNR_RUN) flow/common/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/placed.v &: $(BUILD)/place.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE_INPUT=$(BUILD)/floorplan.odb $(PNR_RUN) flow/common/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD)/cts.odb $(BUILD)/cts.def $(BUILD)/cts.v &: $(BUILD)/cts.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE_INPUT=$(BUILD)/placed.odb $(PNR_RUN) flow/common/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(BUILD)/routed.odb $(BUILD)/routed.def $(BUILD)/routed.v &: $(BUILD)/route.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE_INPUT=$(BUILD)/cts.odb $(PNR_RUN) flow/common/route.tcl 2>&1 | tee $(LOGS)/route.log

# The change stage mends what routing left and writes the final database.
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/eco.stamp
	@mkdir -p $(REPORTS) $(LOGS)
	STAGE_INPUT=$(BUILD)/routed.odb $(PNR_RUN) flow/common/eco.tcl 2>&1 | tee $(LOGS)/eco.log

# The SRAMs have no layout in the kit and stay empty in the GDS.
CELL_GDS       := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.def flow/common/gds_merge.py
	klayout -zz -r flow/common/gds_merge.py -rd def_file=$< -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" -rd empty_cells='fakeram.*' 2>&1 | tee $(LOGS)/gds.log

# CHECK_DEF=FILE holds another layout of the block to the same targets.
CHECK_DEF      ?= $(BUILD)/placed.def

check-floorplan: $(BUILD)/placed.odb
	CHECK_DEF=$(CHECK_DEF) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# --------------------------------------------------------------------------
# Views for the level above
# --------------------------------------------------------------------------

# VIEW_STAGE names the database that the views are written from: final,
# or placed and cts for an early start of the top.
VIEW_STAGE     ?= final
VIEWS          := $(BUILD)/views
TYPICAL_LIBS   := $(call cell_libs,TT) $(SRAM_LIBS) $(BLOCK_FAST_LIBS)
VIEW_LIBS_slow     = $(SLOW_LIBS)
VIEW_LIBS_fast     = $(FAST_LIBS)
VIEW_LIBS_typical  = $(TYPICAL_LIBS)
VIEW_TCL       := flow/common/views.tcl flow/common/checks.tcl $(SDC_VIEWS)

.PHONY: abstract

abstract: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib \
          $(VIEWS)/$(DESIGN)_typical.lib $(VIEWS)/corner_order.log

# Each corner runs in a session of its own: $(call view_run,CORNER).
define view_run
	@mkdir -p $(VIEWS) $(LOGS)
	STAGE_INPUT=$(BUILD)/$(VIEW_STAGE).odb VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(1) \
	  VIEW_LIBS="$(VIEW_LIBS_$(1))" SDC_VIEWS=$(SDC_VIEWS) VIEW_LEF=$(if $(filter slow,$(1)),1,0) \
	  CLOCK_TREE_BUILT=$(if $(filter placed,$(VIEW_STAGE)),0,1) \
	  VIEW_PARASITICS=$(if $(filter final,$(VIEW_STAGE)),extracted,estimated) \
	  $(PNR_RUN) flow/common/views.tcl 2>&1 | tee $(LOGS)/views_$(1).log
endef

$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN).lef &: $(BUILD)/$(VIEW_STAGE).odb $(VIEW_TCL)
	$(call view_run,slow)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/$(VIEW_STAGE).odb $(VIEW_TCL)
	$(call view_run,$*)

# A fast view with the slow corner's clock-to-output times would hide hold
# misses at the top, so every arc must keep the corners' order.
$(VIEWS)/corner_order.log: $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_typical.lib \
                           $(VIEWS)/$(DESIGN)_slow.lib scripts/check_views.py
	python3 scripts/check_views.py $(wordlist 1,3,$^) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	cat $@.new
	mv $@.new $@

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The netlist of EQUIV_STAGE, scan chains stitched, against the RTL with
# scan_en held low and the scan outputs left out on both sides.
EQUIV_STAGE    ?= placed

.PHONY: equiv

equiv: $(BUILD)/$(EQUIV_STAGE).v
	@mkdir -p $(LOGS)
	$(EQUIV_RUN) $< $(BUILD)/equiv 2>&1 | tee $(LOGS)/equiv.log

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# IMAGE_STAGE names the layout drawn (placed, cts or final), IMAGE_DEF=FILE
# any other layout of the block. The LEF paths are absolute because the
# layout viewer reads a relative one from the DEF's folder, and the
# partitions' abstracts then came out empty.
IMAGE_STAGE    ?= final
IMAGE_DEF      ?= $(BUILD)/$(IMAGE_STAGE).def

.PHONY: image

image: $(BUILD)/$(DESIGN).png

$(BUILD)/$(DESIGN).png: $(IMAGE_DEF) scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def_file=$(IMAGE_DEF) -rd png=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS))" 2>&1 | tee $(LOGS)/image.log

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------

# Traces every chain of the netlist of SCAN_STAGE, or of SCAN_NETLIST=FILE,
# and shifts a pattern through each with scan_en and scan_mode at 1.
SCAN_STAGE     ?= final
SCAN_NETLIST   ?= $(BUILD)/$(SCAN_STAGE).v
SCAN_DIR       := $(BUILD)/scan
CELL_MODELS    := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS    := $(foreach sram,$(SRAMS),models/$(sram).sv)

.PHONY: scan-sim

# The top's partition chains run through the partitions' final netlists.
SCAN_BLOCKS    := $(foreach b,$(BLOCKS),$(b)=build/$(b)/final.v)
SCAN_MACROS    := $(SRAM_MODELS) $(if $(BLOCKS),$(foreach sram,$(PART_SRAMS),models/$(sram).sv))

scan-sim: $(SCAN_NETLIST) scripts/scan_shift.py
	@mkdir -p $(SCAN_DIR) $(LOGS)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --top $(DESIGN) --cell-models $(CELL_MODELS) \
	  --macro-models $(SCAN_MACROS) $(if $(SCAN_BLOCKS),--block $(SCAN_BLOCKS)) --out $(SCAN_DIR) \
	  2>&1 | tee $(LOGS)/scan_sim.log
	cd $(SCAN_DIR) && $(SIM_NETLIST_RUN) -f files.f --top nhr_scan_tb 2>&1 | tee -a $(abspath $(LOGS))/scan_sim.log

# --------------------------------------------------------------------------
# Drop estimate
# --------------------------------------------------------------------------

# Static drop of the grid at IR_STAGE (placed, cts or final), fed at the M6
# pins. IR_POWER=FILE takes instance powers from a power run's table.
IR_STAGE       ?= cts
IR_POWER       ?=

.PHONY: ir-estimate

ir-estimate: $(BUILD)/$(IR_STAGE).odb flow/common/ir.tcl
	@mkdir -p $(REPORTS) $(LOGS)
	IR_STAGE=$(IR_STAGE) IR_POWER=$(IR_POWER) TYPICAL_LIBS="$(TYPICAL_LIBS)" \
	  STAGE_INPUT=$(BUILD)/$(IR_STAGE).odb $(PNR_RUN) flow/common/ir.tcl 2>&1 | tee $(LOGS)/ir_$(IR_STAGE).log

endif

# ==========================================================================
# Top level
# ==========================================================================

TOP_TARGETS    := bumps ir flat-ir gds-image channels slvt utilization ir-sum flat-timing

.PHONY: $(TOP_TARGETS:%=%-nhr_top)

$(TOP_TARGETS:%=%-nhr_top):
	$(MAKE) --no-print-directory BLOCK=nhr_top $(@:%-nhr_top=%)

ifeq ($(BLOCK),nhr_top)

# The top's grid and bump plan are inputs of its floorplan, the partition
# clock pins' setting of its tree and routing stages, and the partition
# edge bands of its routing stage.
FLOORPLAN_TCL  += flow/nhr_top/pdn.tcl scripts/bump_plan.tcl
CTS_TCL        += flow/nhr_top/partition_clock.tcl
ROUTE_TCL      += flow/nhr_top/partition_clock.tcl flow/nhr_top/route_obstructions.tcl

# The partitions' views come from their own runs, before the top's stamps
# read them.
$(BLOCK_VIEWS):
	$(MAKE) --no-print-directory abstract-$(word 2,$(subst /, ,$@))

$(BUILD)/synth.stamp $(BUILD)/floorplan.stamp $(BUILD)/place.stamp: | $(BLOCK_VIEWS)

# Sign-off's power sources are the feed points of the floorplan's bump plan.
.PHONY: bumps ir flat-ir gds-image

bumps: signoff/nhr_top.bumps.toml

signoff/nhr_top.bumps.toml: $(BUILD)/floorplan.odb
	cp $(BUILD)/bumps.toml $@

# The typical corner reads the partitions' typical views.
TYPICAL_LIBS   := $(call cell_libs,TT) $(BLOCK_TYPICAL_LIBS)

# The partitions' own layouts fill their instances in the top's GDS.
CELL_GDS       += $(BLOCK_GDS)

$(BUILD)/final.gds: $(BLOCK_GDS)

$(BLOCK_GDS):
	$(MAKE) --no-print-directory final-$(word 2,$(subst /, ,$@))

export TYPICAL_LIBS

# Static drop from the bumps, modelled as the sign-off analysis models it,
# on the DEF of TOP_IR_STAGE (placed or final). Each partition takes the power
# of its own sign-off run, so the partitions are signed off first.
TOP_IR_STAGE   ?= final
IR_SOLVER      := openroad -no_splash -threads $(THREADS) -exit

ir: $(BUILD)/$(TOP_IR_STAGE).def flow/nhr_top/ir.tcl
	@mkdir -p $(REPORTS) $(LOGS)
	partition_mw="$$(for block in $(BLOCKS); do \
	  python3 -c 'import json, sys; print(sys.argv[2], json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(SIGNOFF_OUT)/$$block/report.json $$block || exit 1; done)" || exit 1; \
	pids=""; \
	for net in VDD VSS; do \
	  IR_NET=$$net IR_DEF=$(BUILD)/$(TOP_IR_STAGE).def IR_PARTITION_MW="$$partition_mw" \
	    $(IR_SOLVER) flow/nhr_top/ir.tcl > $(LOGS)/ir_$$net.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^ir:' $(LOGS)/ir_VDD.log $(LOGS)/ir_VSS.log; exit $$status

# A small picture of the merged GDS, every level drawn, for the README.
gds-image: $(BUILD)/final.gds scripts/gds_image.py
	@mkdir -p $(LOGS)
	klayout -zz -r scripts/gds_image.py -rd gds=$(BUILD)/final.gds -rd png=$(BUILD)/$(DESIGN)_gds.png \
	  -rd width=900 2>&1 | tee $(LOGS)/gds_image.log

# The top and its partitions flat, every cell with the power of its own
# level's sign-off run, fed at the bump plan's feed points alone. It stands
# in for the sign-off drop check, whose model of a partition's current is
# not the partition's own (run r23).
FLAT_IR        := $(BUILD)/flat_ir

flat-ir:
	@mkdir -p $(FLAT_IR) $(LOGS)
	python3 scripts/flat_supply_def.py --top-def $(BUILD)/final.def \
	  --top-power $(SIGNOFF_OUT)/$(DESIGN)/power/instances.tsv \
	  $(foreach b,$(BLOCKS),--partition $(b)=build/$(b)/final.def,$(SIGNOFF_OUT)/$(b)/power/instances.tsv,signoff/$(b).limits.toml) \
	  --def-out $(FLAT_IR)/flat.def --power-out $(FLAT_IR)/flat_power.tcl 2>&1 | tee $(LOGS)/flat_ir.log
	pids=""; \
	for net in VDD VSS; do \
	  FLAT_IR_NET=$$net FLAT_IR_DIR=$(FLAT_IR) PART_SRAM_LEFS="$(PART_SRAM_LEFS)" \
	  PART_SRAM_LIBS="$(PART_SRAM_LIBS)" $(PNR_RUN) flow/nhr_top/flat_ir.tcl \
	    > $(LOGS)/flat_ir_$$net.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^flat:' $(LOGS)/flat_ir_VDD.log $(LOGS)/flat_ir_VSS.log | tee -a $(LOGS)/flat_ir.log; \
	exit $$status

# --------------------------------------------------------------------------
# Targets across the levels
# --------------------------------------------------------------------------

# CHECK_STAGE names the layouts read (placed or final). Each check fails on
# an input that does not exist yet.
CHECK_STAGE    ?= final
SIGNOFF_OUT    ?= build/signoff
ALL_VT_LEFS    := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PART_SRAM_LEFS := $(foreach sram,$(PART_SRAMS),$(LEF_DIR)/$(sram).lef)
PART_SRAM_LIBS := $(foreach sram,$(PART_SRAMS),$(LIB_DIR)/$(sram).lib)

.PHONY: channels slvt utilization ir-sum flat-timing

channels:
	@mkdir -p $(LOGS)
	python3 scripts/check_channels.py --def $(BUILD)/$(CHECK_STAGE).def --lef $(BLOCK_LEFS) \
	  2>&1 | tee $(LOGS)/channels.log

slvt:
	@mkdir -p $(LOGS)
	python3 scripts/check_slvt.py --lef $(ALL_VT_LEFS) \
	  --level $(DESIGN)=$(BUILD)/$(CHECK_STAGE).def $(foreach b,$(BLOCKS),$(b)=build/$(b)/$(CHECK_STAGE).def) \
	  2>&1 | tee $(LOGS)/slvt.log

utilization:
	@mkdir -p $(LOGS)
	python3 scripts/check_utilization.py --lef $(TECH_LEF) $(ALL_VT_LEFS) $(PART_SRAM_LEFS) \
	  --layout $(foreach b,$(BLOCKS),$(b):placed=build/$(b)/placed.def $(b):final=build/$(b)/final.def) \
	  2>&1 | tee $(LOGS)/utilization.log

# The drops come from the ir check of each level's own sign-off run.
ir-sum:
	@mkdir -p $(LOGS)
	python3 scripts/check_ir_sum.py --top $(SIGNOFF_OUT)/$(DESIGN)/report.json \
	  --partition $(foreach b,$(BLOCKS),$(b)=$(SIGNOFF_OUT)/$(b)/report.json) \
	  2>&1 | tee $(LOGS)/ir_sum.log

# The routed netlists of all levels and their extracted parasitics, one
# session for each mode and corner. The standalone timer runs it: the
# router's read_spef -path found no instance in a linked hierarchy.
FLAT           := $(BUILD)/flat
FLAT_TIMER     := sta -no_init -no_splash -threads $(THREADS) -exit
FLAT_MODES     := func shift mbist
FLAT_LIBS_slow := $(call cell_libs,SS) $(PART_SRAM_LIBS)
FLAT_LIBS_fast := $(call cell_libs,FF) $(PART_SRAM_LIBS)
FLAT_DESIGN    := flow/common/flat_design.tcl
FLAT_PART_NETLISTS := $(foreach b,$(BLOCKS),build/$(b)/final.v)
FLAT_PART_SPEFS    := $(foreach b,$(BLOCKS),$(b) build/$(b)/final.spef)
FLAT_SDCS      := $(FLAT_MODES:%=sdc/$(DESIGN)_%.sdc)

# The change stage times the routed top flat with the partitions' final
# netlists and mends hold across the levels.
export FLAT_TIMER FLAT_MODES FLAT_LIBS_slow FLAT_LIBS_fast FLAT_DESIGN
export FLAT_PART_NETLISTS FLAT_PART_SPEFS
ECO_TCL        += flow/nhr_top/flat_hold.tcl $(FLAT_DESIGN) $(FLAT_SDCS) \
                  $(FLAT_PART_NETLISTS) $(filter %.spef,$(FLAT_PART_SPEFS))

flat-timing:
	@mkdir -p $(FLAT) $(LOGS)
	@rm -f $(FLAT)/*.txt
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=sdc/$(DESIGN)_$$mode.sdc \
	    FLAT_LIBS="$$( [ $$corner = slow ] && echo '$(FLAT_LIBS_slow)' || echo '$(FLAT_LIBS_fast)' )" \
	    FLAT_NETLISTS="$(BUILD)/final.v $(FLAT_PART_NETLISTS)" \
	    FLAT_SPEFS="$(BUILD)/final.spef $(FLAT_PART_SPEFS)" \
	    FLAT_SUMMARY=$(FLAT)/$${mode}_$$corner.txt \
	    $(FLAT_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(LOGS)/flat_$${mode}_$$corner.log; \
	  done; \
	done
	@echo "mode   corner   setup WNS  worst hold (ps)"
	@cat $(FLAT)/*.txt
	@test $$(ls $(FLAT)/*.txt | wc -l) -eq 6 || { echo "FAIL: a mode or corner did not finish"; exit 1; }
	@awk '$$3 < 0 || $$4 < 0 { bad = 1 } END { if (bad) { print "FAIL: negative slack across the levels"; exit 1 } \
	  print "PASS: no setup or hold miss across the levels" }' $(FLAT)/*.txt

endif

# ==========================================================================
# Four-state reset check
# ==========================================================================

# The design description's RTL, the SRAM models and the kit's sequential cells,
# which hold the clock gate
XCHECK_FILES    = $(wildcard models/*.sv) \
                  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(shell python3 -c 'import json; print(*json.load(open("designs/nhr_top.json"))["files"])') \
                  tb/nhr_ref_model.sv tb/nhr_xcheck_tb.sv

XCHECK_OUT     ?= build/xcheck

.PHONY: xcheck

xcheck:
	@mkdir -p $(XCHECK_OUT)
	$(SIM_RUN) $(XCHECK_OPTIONS) $(XCHECK_FILES) 2>&1 | tee $(XCHECK_OUT)/xcheck.log

include mk/handoff.mk
include mk/drop_map.mk
include mk/final_sim.mk
