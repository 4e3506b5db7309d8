# ==========================================================================
# drop_map.mk : static drop maps of the top
# ==========================================================================

# Voltage files of sign-off's ir check and of the flat analysis
DROP_MAP_SIGNOFF       ?= $(or $(SIGNOFF_OUT),build/signoff)/nhr_top/ir
DROP_MAP_FLAT          ?= build/nhr_top/flat_ir
DROP_MAP_TITLE_SIGNOFF ?= sign-off ir check
DROP_MAP_TITLE_FLAT    ?= flat analysis of both levels

# Outline, partitions and bumps drawn over the map
DROP_MAP_DEF           ?= build/nhr_top/final.def
DROP_MAP_LEFS          ?= $(foreach b,nhr_part_south nhr_part_west,build/$(b)/views/$(b).lef)
DROP_MAP_BUMPS         ?= build/nhr_top/bumps.csv

DROP_MAP_IMAGES        := doc/images
DROP_MAP_LOGS          ?= build/nhr_top/logs
DROP_MAP_COMMAND        = python3 scripts/drop_map.py --def $(DROP_MAP_DEF) \
                          --block-lef $(DROP_MAP_LEFS) --bumps $(DROP_MAP_BUMPS)

.PHONY: drop-maps-nhr_top

drop-maps-nhr_top:
	@mkdir -p $(DROP_MAP_LOGS)
	for net in VDD VSS; do \
	  $(DROP_MAP_COMMAND) --net $$net --voltage $(DROP_MAP_SIGNOFF)/$$net.voltage.csv \
	    --title "$(DROP_MAP_TITLE_SIGNOFF)" --png $(DROP_MAP_IMAGES)/nhr_top_drop_$$net.png || exit 1; \
	  $(DROP_MAP_COMMAND) --net $$net --voltage $(DROP_MAP_FLAT)/$$net.voltage.csv \
	    --title "$(DROP_MAP_TITLE_FLAT)" --png $(DROP_MAP_IMAGES)/nhr_top_flat_drop_$$net.png || exit 1; \
	done 2>&1 | tee $(DROP_MAP_LOGS)/drop_maps.log

# Current of each bump in the flat analysis, from the segments that leave
# its feed points
.PHONY: bump-currents-nhr_top

bump-currents-nhr_top:
	@mkdir -p $(DROP_MAP_LOGS)
	for net in VDD VSS; do \
	  python3 scripts/bump_currents.py --net $$net --sources $(DROP_MAP_FLAT)/$$net.vsrc \
	    --current $(DROP_MAP_FLAT)/$$net.current.csv --bumps $(DROP_MAP_BUMPS) || exit 1; \
	done 2>&1 | tee $(DROP_MAP_LOGS)/bump_currents.log
