# The test command: model, bench, coverage and mutants, the tile through placement, early sign-off, floorplan

CHECK_DIR := build/check
CHECK_JOBS ?= 6

# The cluster's floorplan is checked around an abstract of the placed tile, since CI does not route the tile.
CHECK_TILE_VIEWS := $(CHECK_DIR)/placed_tile_views

.PHONY: check check-model check-function check-layout check-early check-floorplan check-four-state

# Three groups run side by side; the layout group waits for the placed tile.
check:
	@mkdir -p $(CHECK_DIR)
	$(MAKE) --no-print-directory -j3 check-model check-function check-layout
	@echo "check: every step passed"

check-model:
	$(PYTHON) -m pytest -q model tests/flow
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(CHECK_DIR)/xcheck

# Bench, coverage and mutants on the cluster; the tile is tested where it stands, by the same bench.
check-function:
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/viu_cluster.toml --only lock,design,bench,coverage,mutants -j $(CHECK_JOBS) \
	  --out $(CHECK_DIR)/cluster_function
	signoff run signoff/viu_tile.toml --only lock,design,bench -j 2 --out $(CHECK_DIR)/tile_function

check-layout: check-early check-floorplan

# The cluster's early run reads the synthesized netlist with the tile as a black box: CI has no
# views of a routed tile, so paths into the tiles are left to the whole run (the run says so).
check-early: tile-place cluster-synth
	signoff run signoff/viu_tile.toml --early build/viu_tile/6_place.odb -j 2 --out $(CHECK_DIR)/tile_early
	signoff run signoff/viu_cluster.toml --early build/viu_cluster/1_synth.v -j 2 --out $(CHECK_DIR)/cluster_early

# The floorplan check must pass on the placed tile and the cluster's pinned floorplan, and fail on a
# copy of the tile with one operand pin moved north.
check-floorplan: tile-place
	@mkdir -p $(CHECK_TILE_VIEWS)
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/6_place.odb TILE_VIEW=lef TILE_VIEWS=1 \
	  TILE_OUTPUT=$(CHECK_TILE_VIEWS)/viu_tile.lef KIT_CORNERS=SS $(OPENROAD_TCL) flow/tile/views.tcl \
	  > $(CHECK_DIR)/placed_tile_lef.log
	$(MAKE) --no-print-directory cluster-pins CLUSTER_TILE_VIEWS=$(CHECK_TILE_VIEWS)
	$(OPENROAD_PY) scripts/check_floorplan.py --stage placed --tile $(TILE_DIR)/6_place.odb --cluster build/viu_cluster/2_2_pins.odb
	$(OPENROAD_PY) tests/faults/move_tile_pin.py $(TILE_DIR)/6_place.odb $(CHECK_DIR)/moved_pin.odb
	if $(OPENROAD_PY) scripts/check_floorplan.py --tile $(CHECK_DIR)/moved_pin.odb > $(CHECK_DIR)/moved_pin.log 2>&1; then \
	  echo "check_floorplan.py passed a tile with a misplaced pin"; exit 1; fi
	grep -q "FAIL tile/pins_south" $(CHECK_DIR)/moved_pin.log
