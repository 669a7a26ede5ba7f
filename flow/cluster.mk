# viu_cluster, the top level: synthesis to GDS

CLUSTER := viu_cluster
CLUSTER_DIR := build/viu_cluster
CLUSTER_LOGS := $(CLUSTER_DIR)/logs
CLUSTER_REPORTS := $(CLUSTER_DIR)/reports
CLUSTER_STAMPS := $(CLUSTER_DIR)/stamps
CLUSTER_FUNC_SDC := constraints/viu_cluster.func.sdc
CLUSTER_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/viu_cluster.json"))["files"]))')

# Tile views
# Until the tile is placed, a trial abstract of the planned size can stand in: make cluster-place
# CLUSTER_TILE_VIEWS=<folder>.
CLUSTER_TILE_VIEWS ?= build/viu_tile/views
CLUSTER_TILE_LEF := $(CLUSTER_TILE_VIEWS)/viu_tile.lef
CLUSTER_TILE_LIB := $(CLUSTER_TILE_VIEWS)/viu_tile_SS.lib
CLUSTER_TILE_FAST_LIB := $(CLUSTER_TILE_VIEWS)/viu_tile_FF.lib
CLUSTER_TILE_GDS ?= build/viu_tile/6_final.gds
CLUSTER_TILE_DEF ?= build/viu_tile/6_final.def

# Synthesis
# The tile is a black box here and comes in at the floorplan as its abstract.
CLUSTER_SYNTH_LIBS := $(foreach vt,RVT LVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CLUSTER_FLOP_LIB := $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFHQNx2_* DFFHQNx3_* DFFASRHQNx1_*
CLUSTER_CLOCK_PS := 1111
CLUSTER_PLANNED_CELLS := 15000

# Placement
# The top's cells gather in the pair channels beside the tiles' control pins. At a density of 0.6 the
# west half's pair channels ran M2 and M4 at 96% and overflowed on both before the congestion passes;
# at 0.35 the same netlist spreads along the channels and that overflow halves.
CLUSTER_DENSITY := 0.35

# Scan chains of the top's own flops
CLUSTER_SCAN_CHAINS := $(shell sed -n 's/.*TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/viu_pkg.sv)
CLUSTER_SCAN_MAX := 400

# Detailed route
# The router counts its passes from 0 to this value. The closure pass stopped after two (18 and 24
# minutes on 4 threads, 11,393 then 2,310 faults), while the tile needed 24 to reach one. From the
# third pass on, the router works only in the windows around the faults left.
CLUSTER_ROUTE_PASSES := 15

# Registers on one buffer below a clock gate, where the gate's registers stand close together; empty for
# one buffer a gate, as in release2 and before. 24 splits the CSR counters' 48, whose one BUFx12f each
# left 27 clock pins over the 60 ps limit at TT (trial cluster_clock6: 53.4 to 25.9 ps at the tree stage).
CLUSTER_FLAT_REGISTERS ?= 24

# The clock balanced again against the tiles on the first global route (runs/cluster_clock4.rst)
CLUSTER_CLOCK_BALANCE ?= 1

CLUSTER_ENV = CLUSTER_DIR=$(CLUSTER_DIR) CLUSTER_REPORTS=$(CLUSTER_REPORTS) \
  CLUSTER_FUNC_SDC=$(CLUSTER_FUNC_SDC) CLUSTER_TILE_LEF=$(CLUSTER_TILE_LEF) \
  CLUSTER_TILE_LIB=$(CLUSTER_TILE_LIB) CLUSTER_TILE_FAST_LIB=$(CLUSTER_TILE_FAST_LIB) \
  CLUSTER_DENSITY=$(CLUSTER_DENSITY) CLUSTER_SCAN_CHAINS=$(CLUSTER_SCAN_CHAINS) CLUSTER_SCAN_MAX=$(CLUSTER_SCAN_MAX) \
  CLUSTER_FLAT_REGISTERS=$(CLUSTER_FLAT_REGISTERS)

CLUSTER_SETTINGS := CLUSTER_DENSITY CLUSTER_TILE_VIEWS

.PHONY: cluster-synth cluster-floorplan cluster-pins cluster-pdn cluster-scan cluster-place cluster-cts cluster-groute \
  cluster-route cluster-route-repair cluster-eco cluster-final cluster-signoff cluster-pictures cluster-clean
cluster-synth: $(CLUSTER_DIR)/1_synth.v
cluster-floorplan: $(CLUSTER_DIR)/2_1_floorplan.odb
cluster-pins: $(CLUSTER_DIR)/2_2_pins.odb
cluster-pdn: $(CLUSTER_DIR)/2_3_pdn.odb
cluster-scan: $(CLUSTER_DIR)/3_1_scan.odb
cluster-place: $(CLUSTER_DIR)/3_place.odb
cluster-cts: $(CLUSTER_DIR)/4_cts.odb
cluster-groute: $(CLUSTER_DIR)/5_1_groute.odb
cluster-route: $(CLUSTER_DIR)/6_routed.odb
cluster-route-repair: $(CLUSTER_DIR)/7_2_repair.odb
cluster-eco: $(CLUSTER_DIR)/6_final.odb
cluster-final: $(CLUSTER_DIR)/6_final.gds

synth: cluster-synth
place: cluster-place
clean: cluster-clean

# 1 synthesis
$(CLUSTER_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(CLUSTER_RTL) flow/synth.tcl flow/cluster/synth_count.py,CLUSTER_RTL CLUSTER_DONT_USE CLUSTER_CLOCK_PS)

$(CLUSTER_DIR)/1_synth.v: $(CLUSTER_STAMPS)/synth.sha
	@mkdir -p $(CLUSTER_LOGS) $(CLUSTER_REPORTS)/synth
	rm -f $(CLUSTER_LOGS)/1_synth.log
	SYNTH_TOP=$(CLUSTER) SYNTH_FILES="$(CLUSTER_RTL)" SYNTH_BLACKBOXES=viu_tile \
	SYNTH_LIBS="$(CLUSTER_SYNTH_LIBS)" SYNTH_FLOP_LIB=$(CLUSTER_FLOP_LIB) \
	SYNTH_DONT_USE="$(CLUSTER_DONT_USE)" SYNTH_CLOCK_PS=$(CLUSTER_CLOCK_PS) \
	SYNTH_DRIVER=BUFx2_ASAP7_75t_R SYNTH_LOAD_FF=3.898 \
	SYNTH_TIEHI="TIEHIx1_ASAP7_75t_R H" SYNTH_TIELO="TIELOx1_ASAP7_75t_R L" \
	SYNTH_BUFFER="BUFx2_ASAP7_75t_R A Y" \
	SYNTH_REPORTS=$(CLUSTER_REPORTS)/synth SYNTH_OUT=$@ \
	$(TIMED) $(CLUSTER_LOGS)/1_synth.log $(YOSYS) -q -l $(CLUSTER_LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/cluster/synth_count.py $(CLUSTER_REPORTS)/synth $(CLUSTER_PLANNED_CELLS) \
	  | tee $(CLUSTER_REPORTS)/1_synth.txt

# 2 floorplan with the tiles placed, pins, power grid
$(CLUSTER_STAMPS)/floorplan.sha: $(CLUSTER_DIR)/1_synth.v FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_LEF) flow/common.tcl flow/cluster/floorplan.py,)

$(CLUSTER_DIR)/2_1_floorplan.odb: $(CLUSTER_STAMPS)/floorplan.sha
	rm -f $(CLUSTER_LOGS)/2_1_floorplan.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/1_synth.v CLUSTER_OUTPUT=$@ \
	$(TIMED) $(CLUSTER_LOGS)/2_1_floorplan.log $(OPENROAD_PY) flow/cluster/floorplan.py \
	  2>&1 | tee -a $(CLUSTER_LOGS)/2_1_floorplan.log

$(CLUSTER_STAMPS)/pins.sha: $(CLUSTER_DIR)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< flow/cluster/pins.py,)

$(CLUSTER_DIR)/2_2_pins.odb: $(CLUSTER_STAMPS)/pins.sha
	rm -f $(CLUSTER_LOGS)/2_2_pins.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/2_1_floorplan.odb CLUSTER_OUTPUT=$@ \
	$(TIMED) $(CLUSTER_LOGS)/2_2_pins.log $(OPENROAD_PY) flow/cluster/pins.py \
	  2>&1 | tee -a $(CLUSTER_LOGS)/2_2_pins.log

$(CLUSTER_STAMPS)/pdn.sha: $(CLUSTER_DIR)/2_2_pins.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/cluster/pdn.tcl flow/cluster/power_check.tcl flow/cluster/power_sources.py,)

$(CLUSTER_DIR)/2_3_pdn.odb: $(CLUSTER_STAMPS)/pdn.sha
	rm -f $(CLUSTER_LOGS)/2_3_pdn.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/2_2_pins.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=SS \
	$(TIMED) $(CLUSTER_LOGS)/2_3_pdn.log $(OPENROAD_TCL) flow/cluster/pdn.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/2_3_pdn.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$@ CLUSTER_OUTPUT=$(CLUSTER_REPORTS)/power_sources.toml \
	$(OPENROAD_PY) flow/cluster/power_sources.py

# 3 placement: scan flops, global placement, chain stitching, repair and legalisation
$(CLUSTER_STAMPS)/scan.sha: $(CLUSTER_DIR)/2_3_pdn.odb FORCE
	$(call content_stamp,$< flow/cluster/scan_swap.py,)

$(CLUSTER_DIR)/3_1_scan.odb: $(CLUSTER_STAMPS)/scan.sha
	rm -f $(CLUSTER_LOGS)/3_1_scan.log
	CLUSTER_INPUT=$(CLUSTER_DIR)/2_3_pdn.odb CLUSTER_OUTPUT=$@ \
	$(TIMED) $(CLUSTER_LOGS)/3_1_scan.log $(OPENROAD_PY) flow/cluster/scan_swap.py \
	  2>&1 | tee -a $(CLUSTER_LOGS)/3_1_scan.log

$(CLUSTER_STAMPS)/global_place.sha: $(CLUSTER_DIR)/3_1_scan.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_LIB) flow/common.tcl flow/cluster/global_place.tcl $(CLUSTER_FUNC_SDC),$(CLUSTER_SETTINGS))

$(CLUSTER_DIR)/3_2_global_place.odb: $(CLUSTER_STAMPS)/global_place.sha
	rm -f $(CLUSTER_LOGS)/3_2_global_place.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/3_1_scan.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=SS \
	$(TIMED) $(CLUSTER_LOGS)/3_2_global_place.log $(OPENROAD_TCL) flow/cluster/global_place.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/3_2_global_place.log

$(CLUSTER_STAMPS)/stitch.sha: $(CLUSTER_DIR)/3_2_global_place.odb FORCE
	$(call content_stamp,$< flow/cluster/scan_stitch.py,CLUSTER_SCAN_CHAINS CLUSTER_SCAN_MAX)

$(CLUSTER_DIR)/3_3_stitch.odb: $(CLUSTER_STAMPS)/stitch.sha
	rm -f $(CLUSTER_LOGS)/3_3_stitch.log $(CLUSTER_REPORTS)/3_3_chains.txt
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/3_2_global_place.odb CLUSTER_OUTPUT=$@ \
	$(TIMED) $(CLUSTER_LOGS)/3_3_stitch.log $(OPENROAD_PY) flow/cluster/scan_stitch.py \
	  2>&1 | tee -a $(CLUSTER_LOGS)/3_3_stitch.log $(CLUSTER_REPORTS)/3_3_chains.txt

$(CLUSTER_STAMPS)/place.sha: $(CLUSTER_DIR)/3_3_stitch.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_LIB) flow/common.tcl flow/cluster/place.tcl flow/cluster/power_check.tcl flow/scan_enable_tree.tcl flow/cluster/report.tcl $(CLUSTER_FUNC_SDC),$(CLUSTER_SETTINGS))

$(CLUSTER_DIR)/3_place.odb: $(CLUSTER_STAMPS)/place.sha
	rm -f $(CLUSTER_LOGS)/3_place.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/3_3_stitch.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=SS \
	$(TIMED) $(CLUSTER_LOGS)/3_place.log $(OPENROAD_TCL) flow/cluster/place.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/3_place.log

# 4 clock trunk, spines and the top's tree with setup repair at SS, then hold repair at FF alone
$(CLUSTER_STAMPS)/cts.sha: $(CLUSTER_DIR)/3_place.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_LIB) flow/common.tcl flow/cluster/clock.tcl flow/cluster/report.tcl $(CLUSTER_FUNC_SDC),CLUSTER_FLAT_REGISTERS)

$(CLUSTER_DIR)/4_1_cts.odb: $(CLUSTER_STAMPS)/cts.sha
	rm -f $(CLUSTER_LOGS)/4_1_cts.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/3_place.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=SS \
	$(TIMED) $(CLUSTER_LOGS)/4_1_cts.log $(OPENROAD_TCL) flow/cluster/clock.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/4_1_cts.log

$(CLUSTER_STAMPS)/hold.sha: $(CLUSTER_DIR)/4_1_cts.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_FAST_LIB) flow/common.tcl flow/cluster/hold.tcl flow/cluster/report.tcl $(CLUSTER_FUNC_SDC),)

$(CLUSTER_DIR)/4_cts.odb: $(CLUSTER_STAMPS)/hold.sha
	rm -f $(CLUSTER_LOGS)/4_2_hold.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/4_1_cts.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=FF \
	$(TIMED) $(CLUSTER_LOGS)/4_2_hold.log $(OPENROAD_TCL) flow/cluster/hold.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/4_2_hold.log

# 5 global route
$(CLUSTER_STAMPS)/groute.sha: $(CLUSTER_DIR)/4_cts.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_LIB) flow/common.tcl flow/cluster/groute.tcl flow/cluster/clock_balance.tcl flow/cluster/report.tcl flow/cluster/layer_use.py $(CLUSTER_FUNC_SDC),CLUSTER_CLOCK_BALANCE)

$(CLUSTER_DIR)/5_1_groute.odb: $(CLUSTER_STAMPS)/groute.sha
	rm -f $(CLUSTER_LOGS)/5_1_groute.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/4_cts.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=SS \
	CLUSTER_CLOCK_BALANCE=$(CLUSTER_CLOCK_BALANCE) \
	$(TIMED) $(CLUSTER_LOGS)/5_1_groute.log $(OPENROAD_TCL) flow/cluster/groute.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/5_1_groute.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$@ $(OPENROAD_PY) flow/cluster/layer_use.py \
	  | tee $(CLUSTER_REPORTS)/5_1_layer_use.txt

# Slew at SS on the nets over the limit, the pair paths and the output-port nets, then hold at FF, one
# session a corner, each on the global route
$(CLUSTER_STAMPS)/groute_hold.sha: $(CLUSTER_DIR)/5_1_groute.odb FORCE
	$(call content_stamp,$< $(CLUSTER_DIR)/5_1_groute.segments $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_FAST_LIB) flow/common.tcl flow/cluster/groute_slew.tcl flow/cluster/groute_hold.tcl flow/cluster/repair_nets.tcl flow/cluster/report.tcl $(CLUSTER_FUNC_SDC),)

$(CLUSTER_DIR)/5_2_hold.odb: $(CLUSTER_STAMPS)/groute_hold.sha
	rm -f $(CLUSTER_LOGS)/5_2_slew.log $(CLUSTER_LOGS)/5_2_hold.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/5_1_groute.odb CLUSTER_OUTPUT=$(CLUSTER_DIR)/5_2_slew.odb KIT_CORNERS=SS \
	$(TIMED) $(CLUSTER_LOGS)/5_2_slew.log $(OPENROAD_TCL) flow/cluster/groute_slew.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/5_2_slew.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/5_2_slew.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=FF \
	$(TIMED) $(CLUSTER_LOGS)/5_2_hold.log $(OPENROAD_TCL) flow/cluster/groute_hold.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/5_2_hold.log

# 6 detailed route and fill into the routed database, its DEF and SPEF
$(CLUSTER_STAMPS)/route.sha: $(CLUSTER_DIR)/5_2_hold.odb FORCE
	$(call content_stamp,$< $(CLUSTER_TILE_LIB) flow/common.tcl flow/cluster/route.tcl flow/cluster/report.tcl $(CLUSTER_FUNC_SDC),CLUSTER_ROUTE_PASSES)

$(CLUSTER_DIR)/6_routed.odb: $(CLUSTER_STAMPS)/route.sha
	rm -f $(CLUSTER_LOGS)/6_route.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/5_2_hold.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=SS \
	CLUSTER_ROUTE_PASSES=$(CLUSTER_ROUTE_PASSES) \
	$(TIMED) $(CLUSTER_LOGS)/6_route.log $(OPENROAD_TCL) flow/cluster/route.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/6_route.log

# 7 repairs on the routed database: a clock ECO, hold at SS and FF and the tile-edge contacts, routed again
# in detail (flow/cluster/route_hold.tcl, three sessions of one corner each), then
# threshold swaps at SS into the final database, its DEF and SPEF
# The tile-edge check lists the top's shapes that touch a tile's own metal inside the tile, for the
# repair to route again; after it, any such shape stops the stage.
$(CLUSTER_STAMPS)/route_hold.sha: $(CLUSTER_DIR)/6_routed.odb FORCE
	$(call content_stamp,$< $(CLUSTER_DIR)/6_routed.spef $(CLUSTER_DIR)/6_routed.def $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_FAST_LIB) $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_DEF) flow/common.tcl flow/cluster/route_hold.tcl flow/cluster/clock_eco.tcl flow/cluster/tile_edges.py flow/cluster/report.tcl $(CLUSTER_FUNC_SDC),CLUSTER_ROUTE_PASSES)

$(CLUSTER_DIR)/7_1_hold.odb: $(CLUSTER_STAMPS)/route_hold.sha
	rm -f $(CLUSTER_LOGS)/7_1_hold.log
	$(PYTHON) flow/cluster/tile_edges.py $(CLUSTER_DIR)/6_routed.def $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_DEF) \
	  --out $(CLUSTER_REPORTS)/7_1_tile_contacts.txt | tee $(CLUSTER_REPORTS)/7_1_tile_edges_before.txt | tail -1
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/6_routed.odb CLUSTER_HOLD_PHASE=measure KIT_CORNERS=FF \
	$(TIMED) $(CLUSTER_LOGS)/7_1_hold.log $(OPENROAD_TCL) flow/cluster/route_hold.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/7_1_hold.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/6_routed.odb CLUSTER_HOLD_PHASE=slow KIT_CORNERS=SS \
	CLUSTER_HOLD_SLOW_DB=$(CLUSTER_DIR)/7_1_slow.odb \
	$(TIMED) $(CLUSTER_LOGS)/7_1_hold.log $(OPENROAD_TCL) flow/cluster/route_hold.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/7_1_hold.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/6_routed.odb CLUSTER_OUTPUT=$@ CLUSTER_HOLD_PHASE=fast KIT_CORNERS=FF \
	CLUSTER_HOLD_SLOW_DB=$(CLUSTER_DIR)/7_1_slow.odb \
	CLUSTER_TILE_CONTACTS=$(CLUSTER_REPORTS)/7_1_tile_contacts.txt CLUSTER_ROUTE_PASSES=$(CLUSTER_ROUTE_PASSES) \
	$(TIMED) $(CLUSTER_LOGS)/7_1_hold.log $(OPENROAD_TCL) flow/cluster/route_hold.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/7_1_hold.log
	$(PYTHON) flow/cluster/tile_edges.py $(CLUSTER_DIR)/7_1_hold.def $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_DEF) --check \
	  | tee $(CLUSTER_REPORTS)/7_1_tile_edges.txt | tail -1

# Second round on the routed database, a trial outside the chain to GDS (make cluster-route-repair):
# slew at SS on the nets over the limit and on the pair paths between a pair's tiles (one session at
# SS), then hold at FF again and the detailed route of the changed nets (one session at FF). Its runs so
# far stopped in the detailed route (runs/cluster_repair2.rst), so the ECO still reads 7_1.
$(CLUSTER_STAMPS)/route_repair.sha: $(CLUSTER_DIR)/7_1_hold.odb FORCE
	$(call content_stamp,$< $(CLUSTER_DIR)/7_1_hold.spef $(CLUSTER_DIR)/7_1_hold.def $(CLUSTER_TILE_LIB) $(CLUSTER_TILE_FAST_LIB) $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_DEF) flow/common.tcl flow/cluster/route_repair.tcl flow/cluster/repair_nets.tcl flow/cluster/route_repair_access.txt flow/cluster/tile_edges.py flow/cluster/report.tcl $(CLUSTER_FUNC_SDC),CLUSTER_ROUTE_PASSES)

$(CLUSTER_DIR)/7_2_repair.odb: $(CLUSTER_STAMPS)/route_repair.sha
	rm -f $(CLUSTER_LOGS)/7_2_repair.log
	$(PYTHON) flow/cluster/tile_edges.py $(CLUSTER_DIR)/7_1_hold.def $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_DEF) \
	  --out $(CLUSTER_REPORTS)/7_2_tile_contacts.txt | tee $(CLUSTER_REPORTS)/7_2_tile_edges_before.txt | tail -1
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/7_1_hold.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=SS \
	CLUSTER_REPAIR_PHASE=slew CLUSTER_REPAIR_RECORD=$(CLUSTER_DIR)/7_2_record.txt \
	CLUSTER_REPAIR_SLEW_DB=$(CLUSTER_DIR)/7_2_slew.odb \
	$(TIMED) $(CLUSTER_LOGS)/7_2_repair.log $(OPENROAD_TCL) flow/cluster/route_repair.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/7_2_repair.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/7_1_hold.odb CLUSTER_OUTPUT=$@ KIT_CORNERS=FF \
	CLUSTER_REPAIR_PHASE=route CLUSTER_REPAIR_RECORD=$(CLUSTER_DIR)/7_2_record.txt \
	CLUSTER_REPAIR_SLEW_DB=$(CLUSTER_DIR)/7_2_slew.odb \
	CLUSTER_TILE_CONTACTS=$(CLUSTER_REPORTS)/7_2_tile_contacts.txt CLUSTER_ROUTE_PASSES=$(CLUSTER_ROUTE_PASSES) \
	CLUSTER_REPAIR_ACCESS=flow/cluster/route_repair_access.txt \
	$(TIMED) $(CLUSTER_LOGS)/7_2_repair.log $(OPENROAD_TCL) flow/cluster/route_repair.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/7_2_repair.log
	$(PYTHON) flow/cluster/tile_edges.py $(CLUSTER_DIR)/7_2_repair.def $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_DEF) --check \
	  | tee $(CLUSTER_REPORTS)/7_2_tile_edges.txt | tail -1

# The swaps may use SLVT, which the layout before it leaves out.
CLUSTER_ECO_VTS := R L SL

$(CLUSTER_STAMPS)/eco.sha: $(CLUSTER_DIR)/7_1_hold.odb FORCE
	$(call content_stamp,$< $(CLUSTER_DIR)/7_1_hold.spef $(CLUSTER_TILE_LIB) flow/common.tcl flow/cluster/eco.tcl flow/cluster/repair_nets.tcl flow/cluster/report.tcl $(CLUSTER_FUNC_SDC),CLUSTER_ECO_VTS)

$(CLUSTER_DIR)/6_final.odb: $(CLUSTER_STAMPS)/eco.sha
	rm -f $(CLUSTER_LOGS)/7_eco_plan.log $(CLUSTER_LOGS)/7_eco.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/7_1_hold.odb CLUSTER_OUTPUT=$@ CLUSTER_ECO_PHASE=plan \
	KIT_VTS="$(CLUSTER_ECO_VTS)" KIT_CORNERS=SS \
	$(TIMED) $(CLUSTER_LOGS)/7_eco_plan.log $(OPENROAD_TCL) flow/cluster/eco.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/7_eco_plan.log
	$(CLUSTER_ENV) CLUSTER_INPUT=$(CLUSTER_DIR)/7_1_hold.odb CLUSTER_OUTPUT=$@ CLUSTER_ECO_PHASE=apply \
	KIT_VTS="$(CLUSTER_ECO_VTS)" KIT_CORNERS=SS \
	$(TIMED) $(CLUSTER_LOGS)/7_eco.log $(OPENROAD_TCL) flow/cluster/eco.tcl \
	  2>&1 | tee -a $(CLUSTER_LOGS)/7_eco.log

# GDS, streamed by KLayout from the final DEF and merged with the tile's own GDS
$(CLUSTER_STAMPS)/gds.sha: $(CLUSTER_DIR)/6_final.odb FORCE
	$(call content_stamp,$(CLUSTER_DIR)/6_final.def $(CLUSTER_TILE_LEF) $(CLUSTER_TILE_GDS) flow/cluster/gds.py,)

$(CLUSTER_DIR)/6_final.gds: $(CLUSTER_STAMPS)/gds.sha
	rm -f $(CLUSTER_LOGS)/6_gds.log
	CLUSTER_DEF=$(CLUSTER_DIR)/6_final.def CLUSTER_TILE_LEF=$(CLUSTER_TILE_LEF) \
	CLUSTER_TILE_GDS=$(CLUSTER_TILE_GDS) CLUSTER_OUTPUT=$@ \
	$(TIMED) $(CLUSTER_LOGS)/6_gds.log $(KLAYOUT_PYTHON) flow/cluster/gds.py 2>&1 | tee -a $(CLUSTER_LOGS)/6_gds.log

# Sign-off of the routed top
cluster-signoff: $(CLUSTER_DIR)/1_synth.v $(CLUSTER_DIR)/6_final.odb $(CLUSTER_DIR)/6_final.gds
	signoff validate signoff/$(CLUSTER).toml
	signoff run signoff/$(CLUSTER).toml -j $(THREADS) --out $(CLUSTER_DIR)/signoff

# Layout and congestion pictures of the global and the detailed route
cluster-pictures: $(CLUSTER_DIR)/5_1_groute.odb $(CLUSTER_DIR)/6_final.odb
	for database in $^; do \
	  CLUSTER_INPUT=$$database CLUSTER_REPORTS=$(CLUSTER_REPORTS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -gui -no_settings flow/cluster/picture.tcl; \
	done

cluster-clean:
	rm -rf $(CLUSTER_DIR)/*.v $(CLUSTER_DIR)/*.odb $(CLUSTER_DIR)/*.def $(CLUSTER_DIR)/*.spef $(CLUSTER_DIR)/*.gds $(CLUSTER_DIR)/*.segments \
	  $(CLUSTER_LOGS) $(CLUSTER_REPORTS) $(CLUSTER_STAMPS) $(CLUSTER_DIR)/signoff
