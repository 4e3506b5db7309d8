# ==========================================================================
# tools.mk : tool commands, options and thread counts
# ==========================================================================

# Every run is pinned to the same thread count, so that results repeat.
THREADS        ?= 4

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_EFFORT   ?= medium
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>&1 | head -1)

# --------------------------------------------------------------------------
# Place and route
# --------------------------------------------------------------------------

PNR            := laypnr
PNR_RUN         = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION    := $(shell $(PNR) -version 2>&1 | head -1)

# --------------------------------------------------------------------------
# Simulation and equivalence
# --------------------------------------------------------------------------

SIM            := poppy
SIM_RUN         = $(SIM) sim
SIM_VERSION    := $(shell $(SIM) --version 2>&1 | head -1)

# Netlists run from X on the kit's cell models, without their timing.
SIM_NETLIST_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps

# Reset check: cell models without their timing, and a time unit for the SRAM
# models, which set none
XCHECK_OPTIONS  = --top nhr_xcheck_tb --seed 1 --threads $(THREADS) -nospecify --timescale 1ns/1ps

LEC            := eqcheck
LEC_RUN         = $(LEC) --config
LEC_VERSION    := $(shell $(LEC) --version 2>&1 | head -1)

# Reference from the RTL, job from tools/equiv_job.yaml, then the check:
# $(EQUIV_RUN) NETLIST FOLDER.
EQUIV_RUN       = tools/equiv.sh

TOOL_VERSIONS   = $(SYNTH_VERSION) $(PNR_VERSION)
