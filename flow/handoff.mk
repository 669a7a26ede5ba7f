# Hand-off views of the cluster for core integration, from the routed databases of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

HANDOFF_TILE_DIR ?= $(TILE_DIR)
HANDOFF_CLUSTER_DIR ?= $(CLUSTER_DIR)
HANDOFF_TILE_ODB = $(HANDOFF_TILE_DIR)/6_final.odb
HANDOFF_TILE_SPEF = $(HANDOFF_TILE_DIR)/6_final.spef
HANDOFF_CLUSTER_ODB = $(HANDOFF_CLUSTER_DIR)/6_final.odb
HANDOFF_CLUSTER_SPEF = $(HANDOFF_CLUSTER_DIR)/6_final.spef
HANDOFF_CLUSTER_GDS = $(HANDOFF_CLUSTER_DIR)/6_final.gds
HANDOFF_INPUTS = $(HANDOFF_TILE_ODB) $(HANDOFF_TILE_SPEF) \
  $(HANDOFF_CLUSTER_ODB) $(HANDOFF_CLUSTER_SPEF) $(HANDOFF_CLUSTER_GDS) $(CLUSTER_FUNC_SDC) constraints/viu_cluster.shift.sdc

# Run whose databases are read, named in the stall and broadcast report
HANDOFF_RUN ?= the databases in $(HANDOFF_TILE_DIR) and $(HANDOFF_CLUSTER_DIR)

# Corners of the timing models, and of the stall and broadcast report
HANDOFF_CORNERS := SS FF
HANDOFF_REPORT_CORNERS := SS TT FF

# Model check: the largest difference between a model's slack at a port and the flat session's, and
# how much lower a setup slack may stand in the model. Inputs agree within rounding. The models' arcs
# into outputs come out later than the flat paths, by up to 34.1 ps at SS on iss_stall and its 10 fF load
# (tile_route5 and cluster_route4; 34.7 ps around the tile of R25), so setup may stand lower by the
# margin, never higher.
HANDOFF_TOLERANCE_PS := 1
HANDOFF_SETUP_MARGIN_PS := 39

.PHONY: handoff handoff-inputs handoff-views handoff-flat handoff-check handoff-damaged handoff-doc \
  $(foreach corner,$(HANDOFF_REPORT_CORNERS),handoff-flat-$(corner))

handoff: handoff-views handoff-check $(HANDOFF_DIR)/stall_broadcast.rst
	$(MAKE) --no-print-directory handoff-damaged

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	  if [ ! -f $$file ]; then echo "ERROR handoff: missing input $$file"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)

# Views
# The timing models come from the flat sessions below. The kit has one extraction model, so the SS and
# FF SPEF of each level are the same extraction.
handoff-views: handoff-inputs
	cp $(HANDOFF_CLUSTER_GDS) $(HANDOFF_DIR)/viu_cluster.gds
	KIT_VTS="$(TILE_LATE_VTS)" KIT_CORNERS=SS HANDOFF_CLUSTER_ODB=$(HANDOFF_CLUSTER_ODB) \
	  HANDOFF_OUTPUT=$(HANDOFF_DIR)/viu_cluster.lef $(OPENROAD_TCL) -log $(HANDOFF_LOGS)/lef.log scripts/handoff/views.tcl
	NETLIST_DB=$(HANDOFF_TILE_ODB) NETLIST_OUT=$(HANDOFF_DIR)/viu_tile.v \
	  $(OPENROAD_TCL) -log $(HANDOFF_LOGS)/netlist_viu_tile.log scripts/write_netlist.tcl
	NETLIST_DB=$(HANDOFF_CLUSTER_ODB) NETLIST_OUT=$(HANDOFF_DIR)/viu_cluster.v \
	  $(OPENROAD_TCL) -log $(HANDOFF_LOGS)/netlist_viu_cluster.log scripts/write_netlist.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_CLUSTER_SPEF) $(HANDOFF_DIR)/viu_cluster_$$corner.spef; \
	  cp $(HANDOFF_TILE_SPEF) $(HANDOFF_DIR)/viu_tile_$$corner.spef; \
	done
	cp $(CLUSTER_FUNC_SDC) constraints/viu_cluster.shift.sdc $(HANDOFF_DIR)
	$(PYTHON) scripts/handoff/view_sdc.py $(CLUSTER_FUNC_SDC) $(HANDOFF_WORK)/viu_cluster.views.sdc

# Flat sessions, one corner at a time, since each holds the RC networks of the whole die
# Each writes the stall and broadcast arrivals, and at SS and FF the timing model with its port timing.
define handoff_flat
handoff-flat-$(1): handoff-views
	mkdir -p $(HANDOFF_WORK)/flat_$(1)
	HANDOFF_CORNER=$(1) HANDOFF_OUT=$(HANDOFF_WORK)/flat_$(1) HANDOFF_SDC=$(HANDOFF_WORK)/viu_cluster.views.sdc \
	  HANDOFF_TOP_NETLIST=$(HANDOFF_DIR)/viu_cluster.v HANDOFF_TILE_NETLIST=$(HANDOFF_DIR)/viu_tile.v \
	  HANDOFF_TOP_SPEF=$(HANDOFF_CLUSTER_SPEF) HANDOFF_TILE_SPEF=$(HANDOFF_TILE_SPEF) \
	  $(if $(filter $(1),$(HANDOFF_CORNERS)),HANDOFF_MODEL=$(HANDOFF_DIR)/viu_cluster_$(1).lib) \
	  $(TIMED) $(HANDOFF_LOGS)/flat_$(1).time sta -no_splash -threads $(THREADS) -exit scripts/handoff/flat_corner.tcl \
	  > $(HANDOFF_LOGS)/flat_$(1).log 2>&1
endef
$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(eval $(call handoff_flat,$(corner))))
handoff-flat-TT: | handoff-flat-SS
handoff-flat-FF: | handoff-flat-TT
handoff-flat: $(foreach corner,$(HANDOFF_REPORT_CORNERS),handoff-flat-$(corner))

$(HANDOFF_DIR)/stall_broadcast.rst: handoff-flat
	$(PYTHON) scripts/handoff/stall_broadcast_rst.py --run "$(HANDOFF_RUN)" --output $@ \
	  $(foreach corner,$(HANDOFF_REPORT_CORNERS),$(HANDOFF_WORK)/flat_$(corner)/stall_broadcast.txt)

# Read-back of every view in the tool that takes it, and each model's port timing against the flat session
handoff-check: handoff-views handoff-flat
	HANDOFF_LEF=$(HANDOFF_DIR)/viu_cluster.lef \
	  $(OPENROAD_TCL) -log $(HANDOFF_LOGS)/check_abstract.log scripts/handoff/check_abstract.tcl
	$(KLAYOUT_PYTHON) scripts/handoff/check_gds.py $(HANDOFF_DIR)/viu_cluster.gds $(HANDOFF_DIR)/viu_cluster.lef
	$(PYTHON) scripts/handoff/model_wrapper.py $(HANDOFF_DIR)/viu_cluster.v $(HANDOFF_WORK)/model_check.v
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_model_check,$(HANDOFF_DIR)/viu_cluster_$$corner.lib,$$corner,$$corner) || exit 1; \
	done

# Read-back of a model and the comparison
# Arguments: model, name of the results, corner of the flat session.
define handoff_model_check
HANDOFF_LIB=$(1) HANDOFF_WRAPPER=$(HANDOFF_WORK)/model_check.v HANDOFF_FLAT_PORTS=$(HANDOFF_WORK)/flat_$(3)/ports.txt \
  HANDOFF_PORTS=$(HANDOFF_WORK)/model_ports_$(2).txt sta -no_splash -exit scripts/handoff/check_model.tcl > $(HANDOFF_LOGS)/check_model_$(2).log 2>&1 && \
  $(PYTHON) scripts/handoff/compare_ports.py $(HANDOFF_WORK)/flat_$(3)/ports.txt $(HANDOFF_WORK)/model_ports_$(2).txt \
  --tolerance $(HANDOFF_TOLERANCE_PS) --setup-margin $(HANDOFF_SETUP_MARGIN_PS) | tee $(HANDOFF_LOGS)/compare_$(2).log
endef

# The check on a copy of the SS model whose setup arc on one operand pin is moved 20 ps earlier, so that
# the model would pass a path that the flat timing fails. It must fail on that port, and on nothing else.
handoff-damaged:
	rm -f $(HANDOFF_LOGS)/compare_damaged.log
	$(PYTHON) scripts/handoff/damage_model.py $(HANDOFF_DIR)/viu_cluster_SS.lib $(HANDOFF_WORK)/damaged_SS.lib \
	  --pin 'rf_p0_opa[0]' --shift -20
	status=0; $(call handoff_model_check,$(HANDOFF_WORK)/damaged_SS.lib,damaged,SS) || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q ', 1 outside' $(HANDOFF_LOGS)/compare_damaged.log \
	    || ! grep -q '^  input rf_p0_opa\[0\] setup slack' $(HANDOFF_LOGS)/compare_damaged.log; then \
	  echo "ERROR handoff: the model check did not reject the damaged arc alone"; exit 1; \
	fi
	@echo "handoff-damaged: the model check rejected the damaged model as expected"

# The committed copy of the report
handoff-doc:
	@if [ ! -f $(HANDOFF_DIR)/stall_broadcast.rst ]; then echo "ERROR handoff: run make handoff first"; exit 1; fi
	cp $(HANDOFF_DIR)/stall_broadcast.rst doc/stall_broadcast.rst
