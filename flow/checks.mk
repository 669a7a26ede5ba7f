# Scan shift and four-state checks

PYTHON ?= python3
CHECK_TILE_CHAINS := $(shell sed -n 's/.*TILE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/viu_pkg.sv)
CHECK_TOP_CHAINS := $(shell sed -n 's/.*TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/viu_pkg.sv)

# Scan shift through every chain
# The script writes each database's netlist with OpenROAD. The cluster's netlist needs the tile's
# after it, because every tile chain runs through a tile instance.
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT_TILE_ODB ?= build/viu_tile/6_final.odb
SCAN_SHIFT_CLUSTER_ODB ?= build/viu_cluster/6_final.odb

.PHONY: scan-shift scan-shift-tile scan-shift-cluster xcheck
scan-shift: scan-shift-tile scan-shift-cluster

scan-shift-tile:
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(PYTHON) scripts/scan_shift.py --top viu_tile --netlist $(SCAN_SHIFT_TILE_ODB) \
	  --chains $(CHECK_TILE_CHAINS) --work $(SCAN_SHIFT_DIR)/viu_tile | tee $(SCAN_SHIFT_DIR)/viu_tile.txt

scan-shift-cluster:
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(PYTHON) scripts/scan_shift.py --top viu_cluster --netlist $(SCAN_SHIFT_CLUSTER_ODB) \
	  --netlist $(SCAN_SHIFT_TILE_ODB) --chains $$((12 * $(CHECK_TILE_CHAINS) + $(CHECK_TOP_CHAINS))) \
	  --work $(SCAN_SHIFT_DIR)/viu_cluster | tee $(SCAN_SHIFT_DIR)/viu_cluster.txt

# Four-state check of the RTL
XCHECK_DIR ?= build/xcheck
XCHECK_BENCH ?= tests/xcheck/viu_cluster_xcheck.sv
XCHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/viu_cluster.json"))["files"]))')

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -s viu_cluster_xcheck -o $(XCHECK_DIR)/xcheck.vvp \
	  $(XCHECK_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(XCHECK_BENCH) 2> $(XCHECK_DIR)/compile.log || { cat $(XCHECK_DIR)/compile.log; false; }
	vvp -n $(XCHECK_DIR)/xcheck.vvp | tee $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log
