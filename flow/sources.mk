# Tile supply feed points

TILE_SOURCES = python3 scripts/tile_power_sources.py --tile-def $(TILE_BUILD)/final.def --config signoff/$(TILE).toml
SOURCES_BAD := tests/cases/bad_power_sources/top.def
SOURCES_LOGS := build/checks/power_sources

.PHONY: tile-sources tile-sources-check

# Write the tile's feed points from the top's strap rule, which holds before the top is built
tile-sources: tile-route
	@echo "== sources: the tile's feed points from the top's strap rule"
	@$(TILE_SOURCES)

# Check the committed points against the rule and the built top, and show that a grid missing a lane is refused
tile-sources-check: tile-route top-fill
	@mkdir -p $(SOURCES_LOGS)
	@echo "== sources: the committed points must be those of the top's strap rule"
	@$(TILE_SOURCES) --check
	@echo "== sources: and those of the built top's straps and vias"
	@$(TILE_SOURCES) --check --top-def $(TOP_BUILD)/final.def
	@echo "== sources: a top grid without the VSS strap over lane 9 of u_tile2 must be refused"
	@$(TILE_SOURCES) --check --top-def $(SOURCES_BAD) > $(SOURCES_LOGS)/bad.log 2>&1; status=$$?; \
	grep -- "-- tile power sources: \(no TopMetal1\|FAIL\)" $(SOURCES_LOGS)/bad.log; \
	if [[ $$status -eq 1 ]] && grep -q "no TopMetal1 strap over lane 9 (x = 225.435 um) of u_tile2" $(SOURCES_LOGS)/bad.log; then \
	  echo "== sources: the bad grid was refused, as it must be"; \
	else \
	  echo "== sources: FAILED, the bad grid ended with status $$status"; exit 1; \
	fi
