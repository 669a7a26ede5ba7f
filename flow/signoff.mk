# Whole sign-off: every level rebuilt to GDS, the sign-off command on each, and the project's own checks

SIGNOFF_DIR ?= build/signoff
SIGNOFF_STEPS := $(SIGNOFF_DIR)/steps
SIGNOFF_NETLISTS := $(SIGNOFF_DIR)/netlists

# The cluster's stage that writes its final database and GDS
SIGNOFF_CLUSTER_FINAL ?= cluster-final

SIGNOFF_TILE_ODB ?= $(TILE_DIR)/6_final.odb
SIGNOFF_TILE_SPEF ?= $(TILE_DIR)/6_final.spef
SIGNOFF_CLUSTER_ODB ?= $(CLUSTER_DIR)/6_final.odb
SIGNOFF_CLUSTER_SPEF ?= $(CLUSTER_DIR)/6_final.spef

SIGNOFF_MODES := func shift
SIGNOFF_CORNERS := SS FF
SIGNOFF_FLAT := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),signoff-flat-$(mode)-$(corner)))

# One step with its log and exit status
# The command must be a single command, since a shell list would go on past its first failure here.
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS)
	@echo "sign-off step $(1)"
	@status=0; $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1 || status=$$?; echo $$status > $(SIGNOFF_STEPS)/$(1).status
endef

# A failed build stops the steps that need it, so that none of them judges an older database.
define signoff_stop_on_failure
	@exit $$(cat $(SIGNOFF_STEPS)/$(1).status)
endef

.PHONY: signoff signoff-steps signoff-build-tile signoff-build-cluster signoff-netlists signoff-run-tile \
  signoff-run-cluster signoff-slvt signoff-scan-shift signoff-four-state signoff-floorplan

# make -k runs every step that it can, and the summary counts a step that did not run as a miss.
# Three jobs let the tile's sign-off run beside the top's layout, and the top's beside the flat sessions.
# Their peak is about 25 GB.
SIGNOFF_JOBS ?= 3

# Jobs of each level's sign-off run. They do not change any result, only how many checks run at once.
# The top's DRC alone is 236 windows, about 1.4 a minute at four jobs, which took the top's whole run past
# three hours in release1; at ten jobs it took about 47 minutes.
SIGNOFF_TILE_JOBS ?= 4
SIGNOFF_CLUSTER_JOBS ?= 10

# Each level's whole run writes its figures to runs/signoff.csv; SIGNOFF_RECORD= leaves the table as it is.
SIGNOFF_RECORD ?= --record

signoff:
	rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_DIR)/flat $(SIGNOFF_NETLISTS)
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps
	$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_DIR) --pending signoff/pending

signoff-steps: signoff-run-tile signoff-run-cluster signoff-slvt signoff-scan-shift signoff-four-state \
  signoff-floorplan $(SIGNOFF_FLAT)

# Levels to GDS
signoff-build-tile:
	$(call signoff_step,build_tile,$(MAKE) --no-print-directory tile-final tile-views)
	$(call signoff_stop_on_failure,build_tile)

signoff-build-cluster: signoff-build-tile
	$(call signoff_step,build_cluster,$(MAKE) --no-print-directory $(SIGNOFF_CLUSTER_FINAL))
	$(call signoff_stop_on_failure,build_cluster)

# The sign-off command on each level, the tile first, since the cluster's run reads the tile's verdict
signoff-run-tile: signoff-build-tile
	$(call signoff_step,signoff_viu_tile,signoff run signoff/viu_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/viu_tile)

signoff-run-cluster: signoff-build-cluster | signoff-run-tile
	$(call signoff_step,signoff_viu_cluster,signoff run signoff/viu_cluster.toml -j $(SIGNOFF_CLUSTER_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/viu_cluster)

# Netlists of the final databases for flat timing
signoff-netlists: signoff-build-tile signoff-build-cluster
	@mkdir -p $(SIGNOFF_NETLISTS)
	$(call signoff_step,netlist_viu_tile,env NETLIST_DB=$(SIGNOFF_TILE_ODB) NETLIST_OUT=$(SIGNOFF_NETLISTS)/viu_tile.v \
	  $(OPENROAD_TCL) scripts/write_netlist.tcl)
	$(call signoff_stop_on_failure,netlist_viu_tile)
	$(call signoff_step,netlist_viu_cluster,env NETLIST_DB=$(SIGNOFF_CLUSTER_ODB) NETLIST_OUT=$(SIGNOFF_NETLISTS)/viu_cluster.v \
	  $(OPENROAD_TCL) scripts/write_netlist.tcl)
	$(call signoff_stop_on_failure,netlist_viu_cluster)

# Flat timing, skew, and the stall and broadcast report, one session for each mode and corner
# The sessions run one after another, because each holds the RC networks of the whole die. Estimated
# parasitics alone took the slow corner's session past 15 GB. Networks reduced as they are read would
# leave the nets that cross a tile's pins, the clock among them, partly annotated.
define signoff_flat
.PHONY: signoff-flat-$(1)-$(2)
signoff-flat-$(1)-$(2): signoff-netlists
	$$(call signoff_step,flat_$(1)_$(2),env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/viu_cluster.$(1).sdc \
	  FLAT_TOP_NETLIST=$$(SIGNOFF_NETLISTS)/viu_cluster.v FLAT_TILE_NETLIST=$$(SIGNOFF_NETLISTS)/viu_tile.v \
	  FLAT_TOP_SPEF=$$(SIGNOFF_CLUSTER_SPEF) FLAT_TILE_SPEF=$$(SIGNOFF_TILE_SPEF) FLAT_OUT=$$(SIGNOFF_DIR)/flat/$(1)_$(2) \
	  sta -no_splash -threads $$(THREADS) -exit scripts/flat_timing.tcl)
endef
$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(eval $(call signoff_flat,$(mode),$(corner)))))

signoff-flat-func-FF: | signoff-flat-func-SS
signoff-flat-shift-SS: | signoff-flat-func-FF
signoff-flat-shift-FF: | signoff-flat-shift-SS

# Threshold split, scan shift, four-state simulation and floorplan
signoff-slvt: signoff-build-tile signoff-build-cluster
	$(call signoff_step,slvt_share,$(OPENROAD_PY) scripts/slvt_share.py \
	  --level viu_tile $(SIGNOFF_TILE_ODB) --level viu_cluster $(SIGNOFF_CLUSTER_ODB))

signoff-scan-shift: signoff-build-tile signoff-build-cluster
	$(call signoff_step,scan_shift_viu_tile,$(MAKE) --no-print-directory scan-shift-tile \
	  SCAN_SHIFT_DIR=$(SIGNOFF_DIR)/scan_shift SCAN_SHIFT_TILE_ODB=$(SIGNOFF_TILE_ODB))
	$(call signoff_step,scan_shift_viu_cluster,$(MAKE) --no-print-directory scan-shift-cluster \
	  SCAN_SHIFT_DIR=$(SIGNOFF_DIR)/scan_shift SCAN_SHIFT_TILE_ODB=$(SIGNOFF_TILE_ODB) \
	  SCAN_SHIFT_CLUSTER_ODB=$(SIGNOFF_CLUSTER_ODB))

signoff-four-state:
	$(call signoff_step,four_state,$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(SIGNOFF_DIR)/xcheck)

signoff-floorplan: signoff-build-tile signoff-build-cluster
	$(call signoff_step,floorplan,$(OPENROAD_PY) scripts/check_floorplan.py \
	  --tile $(SIGNOFF_TILE_ODB) --cluster $(SIGNOFF_CLUSTER_ODB))
