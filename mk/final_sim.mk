# ==========================================================================
# final_sim.mk : testbench on the final netlists of all levels
# ==========================================================================

# Final netlists of every level
FINAL_SIM_DIR      ?= build/nhr_top/final_sim
FINAL_SIM_NETLIST  ?= build/nhr_top/final.v
FINAL_SIM_BLOCKS   ?= build/nhr_part_south/final.v build/nhr_part_west/final.v
FINAL_SIM_MODELS   := $(wildcard models/*.sv)
FINAL_SIM_CELLS    := $(PLATFORM_DIR)/verilog/stdcell

# Bench runs of the design description
FINAL_SIM_DESIGN   ?= designs/nhr_top.json
FINAL_SIM_TESTS    ?= workload bist bist_fault
FINAL_SIM_JOBS     ?= 3

# Targets of the hand-off requirement
FINAL_SIM_MIN_RATE    := 1.000
FINAL_SIM_MAX_LATENCY := 16
FINAL_SIM_FIGURES  := workload=lookups_per_pipe_cycle,latency_cycles \
                      bist=latency_cycles bist_fault=latency_cycles

.PHONY: final-sim-nhr_top

# The runs start from X in four states. The bench's reset and the clear
# pass that follows it set every state that the bench checks, so no
# two-state start is needed. The script imports the scan simulation's cell
# models, and -B keeps the import from leaving a cache in scripts/.
final-sim-nhr_top: scripts/final_sim.py scripts/scan_shift.py
	@mkdir -p $(FINAL_SIM_DIR)
	@rm -f $(FINAL_SIM_DIR)/*.log $(FINAL_SIM_DIR)/*.rc $(FINAL_SIM_DIR)/*.wall $(FINAL_SIM_DIR)/summary.txt
	python3 -B scripts/final_sim.py files --netlist $(FINAL_SIM_NETLIST) --block $(FINAL_SIM_BLOCKS) \
	  --cell-models $(FINAL_SIM_CELLS) --macro-models $(FINAL_SIM_MODELS) --package rtl/nhr_pkg.sv \
	  --design $(FINAL_SIM_DESIGN) --tests $(FINAL_SIM_TESTS) --out $(FINAL_SIM_DIR) \
	  2>&1 | tee $(FINAL_SIM_DIR)/files.log

	cd $(FINAL_SIM_DIR) && bench=$$(cat bench_top) && \
	for test in $(FINAL_SIM_TESTS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(FINAL_SIM_JOBS) ]; do wait -n; done; \
	  ( start=$$(date +%s); \
	    $(SIM_NETLIST_RUN) -f files.f --top $$bench -f $$test.args > $$test.log 2>&1; \
	    echo $$? > $$test.rc; echo $$(( $$(date +%s) - start )) > $$test.wall ) & \
	done; \
	wait

	python3 -B scripts/final_sim.py summary --tests $(FINAL_SIM_TESTS) --figures $(FINAL_SIM_FIGURES) \
	  --min-rate $(FINAL_SIM_MIN_RATE) --max-latency $(FINAL_SIM_MAX_LATENCY) --out $(FINAL_SIM_DIR)
