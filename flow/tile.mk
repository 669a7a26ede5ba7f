# viu_tile, the hardened 128-bit lane

TILE := viu_tile
TILE_DIR := build/viu_tile
TILE_LOGS := $(TILE_DIR)/logs
TILE_REPORTS := $(TILE_DIR)/reports
TILE_STAMPS := $(TILE_DIR)/stamps
TILE_JSON := designs/viu_tile.json
TILE_FUNC_SDC := constraints/viu_tile.func.sdc
TILE_SHIFT_SDC := constraints/viu_tile.shift.sdc
TILE_LEF := $(TILE_DIR)/views/$(TILE).lef
TILE_LIBS := $(foreach corner,SS TT FF,$(TILE_DIR)/views/$(TILE)_$(corner).lib)
TILE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))')

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis
# SS Liberty of the RVT and LVT flavours. SLVT stays out of synthesis to leave the whole
# allowance of 28% to later repair.
TILE_SYNTH_LIBS := $(foreach vt,RVT LVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TILE_FLOP_LIB := $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
TILE_FLOP := DFFHQNx1_ASAP7_75t_R
# Every register maps to DFFHQNx1, the one flop that the scan swap turns into SDFHx1.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* \
  DFFHQNx2_* DFFHQNx3_* DFFASRHQNx1_*
TILE_CLOCK_PS := 1111

# Floorplan
# Width 66 + 9 H um for height H keeps the cluster's die three times as wide as tall.
TILE_UTILIZATION := 0.52
# The core is sized for the routed tile. Placement repair, the clock tree, hold repair and the repair at
# global route added 24.7% of the synthesized cell area in the tile of R25 (2,471 um2 synthesized, 124 um2
# of port buffers, 3,205 um2 routed), 720 hold buffers among them, most of them on inputs whose minimum
# delay was 0. With minimum budgets derived from the cluster about 21% is left.
TILE_REPAIR_ALLOWANCE := 0.21
TILE_WIDTH_BASE := 66
TILE_WIDTH_SLOPE := 9
TILE_TAP_DISTANCE := 25

# Power grid straps: width, spacing, pitch and offset in um
# The pin script reads the M5 pattern too, so that no pin lands on a strap.
TILE_M3_STRAP := 0.09 0.054 10.8 5.4
TILE_M5_STRAP := 0.12 0.072 5.4 2.7

# Scan
TILE_SCAN_CHAINS := 5
TILE_SCAN_MAX := 400

# Placement
# The placer packs the middle of the lane, where its east-west wires meet. At 0.62 the middle stood at 63
# to 68% with 35 to 45% at the ends, and the detailed router's faults gathered there. At 0.56, with the
# routability mode, the middle holds 56 to 64%.
TILE_DENSITY := 0.56

# Threshold flavours from placement on, and the specification's share of SLVT cells in percent
# Setup repair may swap to SLVT. Synthesis maps to RVT and LVT only, and every stage that can swap
# reports the split and fails above the share.
TILE_LATE_VTS := R L SL
TILE_SLVT_PCT := 28

# Detailed route passes, counted from 0
# The router stops early once it is clean. The tile of R25 took twenty passes (85 minutes on 8 threads) to
# come down to 51 violations, so the cap leaves room for a few more.
TILE_ROUTE_PASSES := 24

TILE_ENV = TILE_REPORTS=$(TILE_REPORTS) TILE_FUNC_SDC=$(TILE_FUNC_SDC) \
  TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_REPAIR_ALLOWANCE=$(TILE_REPAIR_ALLOWANCE) TILE_WIDTH_BASE=$(TILE_WIDTH_BASE) \
  TILE_WIDTH_SLOPE=$(TILE_WIDTH_SLOPE) TILE_TAP_DISTANCE=$(TILE_TAP_DISTANCE) \
  TILE_M3_STRAP="$(TILE_M3_STRAP)" TILE_M5_STRAP="$(TILE_M5_STRAP)" \
  TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS) TILE_SCAN_MAX=$(TILE_SCAN_MAX) \
  TILE_DENSITY=$(TILE_DENSITY) TILE_SLVT_PCT=$(TILE_SLVT_PCT)

# Sessions from placement on load SLVT too, and time setup at SS and hold at FF.
TILE_LATE_ENV = KIT_VTS="$(TILE_LATE_VTS)" KIT_CORNERS="SS FF"

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-place tile-cts tile-route tile-final \
  tile-views tile-signoff tile-early tile-clean
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-pdn: $(TILE_DIR)/4_pdn.odb
tile-scan: $(TILE_DIR)/5_scan.odb
tile-place: $(TILE_DIR)/6_place.odb
tile-cts: $(TILE_DIR)/7_cts.odb
tile-route: $(TILE_DIR)/6_final.odb
tile-final: $(TILE_DIR)/6_final.gds
tile-views: $(TILE_LEF) $(TILE_LIBS)

# 1 synthesis
$(TILE_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(TILE_RTL) flow/synth.tcl flow/tile/synth_report.py,TILE_RTL TILE_SYNTH_LIBS TILE_FLOP_LIB TILE_DONT_USE TILE_FLOP TILE_CLOCK_PS)

$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/synth.sha
	@mkdir -p $(TILE_LOGS) $(TILE_REPORTS)/synth
	rm -f $(TILE_LOGS)/1_synth.time
	SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_BLACKBOXES= \
	SYNTH_LIBS="$(TILE_SYNTH_LIBS)" SYNTH_FLOP_LIB=$(TILE_FLOP_LIB) \
	SYNTH_DONT_USE="$(TILE_DONT_USE)" SYNTH_CLOCK_PS=$(TILE_CLOCK_PS) \
	SYNTH_DRIVER=BUFx2_ASAP7_75t_R SYNTH_LOAD_FF=3.898 \
	SYNTH_TIEHI="TIEHIx1_ASAP7_75t_R H" SYNTH_TIELO="TIELOx1_ASAP7_75t_R L" \
	SYNTH_BUFFER="BUFx2_ASAP7_75t_R A Y" \
	SYNTH_REPORTS=$(TILE_REPORTS)/synth SYNTH_OUT=$@ \
	$(TIMED) $(TILE_LOGS)/1_synth.time $(YOSYS) -q -l $(TILE_LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/tile/synth_report.py $(TILE_REPORTS)/synth $(TILE_FLOP) | tee $(TILE_REPORTS)/1_synth.txt

# 2 floorplan, 3 pins, 4 power grid, 5 scan flops
$(TILE_STAMPS)/floorplan.sha: $(TILE_DIR)/1_synth.v FORCE
	$(call content_stamp,$< flow/common.tcl flow/tile/floorplan.py,TILE_UTILIZATION TILE_REPAIR_ALLOWANCE TILE_WIDTH_BASE TILE_WIDTH_SLOPE TILE_TAP_DISTANCE TILE_M5_STRAP)

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha
	rm -f $(TILE_LOGS)/2_floorplan.time
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/1_synth.v TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/2_floorplan.time $(OPENROAD_PY) flow/tile/floorplan.py 2>&1 | tee $(TILE_LOGS)/2_floorplan.log

$(TILE_STAMPS)/pins.sha: $(TILE_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/tile/pins.py,TILE_M5_STRAP)

$(TILE_DIR)/3_pins.odb: $(TILE_STAMPS)/pins.sha
	rm -f $(TILE_LOGS)/3_pins.time
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/2_floorplan.odb TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/3_pins.time $(OPENROAD_PY) flow/tile/pins.py 2>&1 | tee $(TILE_LOGS)/3_pins.log

$(TILE_STAMPS)/pdn.sha: $(TILE_DIR)/3_pins.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/tile/pdn.tcl,TILE_M3_STRAP TILE_M5_STRAP)

$(TILE_DIR)/4_pdn.odb: $(TILE_STAMPS)/pdn.sha
	rm -f $(TILE_LOGS)/4_pdn.log $(TILE_LOGS)/4_pdn.time
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/3_pins.odb TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/4_pdn.time $(OPENROAD_TCL) -log $(TILE_LOGS)/4_pdn.log flow/tile/pdn.tcl

$(TILE_STAMPS)/scan.sha: $(TILE_DIR)/4_pdn.odb FORCE
	$(call content_stamp,$< flow/tile/scan_swap.py,)

$(TILE_DIR)/5_scan.odb: $(TILE_STAMPS)/scan.sha
	rm -f $(TILE_LOGS)/5_scan.time
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/4_pdn.odb TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/5_scan.time $(OPENROAD_PY) flow/tile/scan_swap.py 2>&1 | tee $(TILE_LOGS)/5_scan.log

# 6 placement: global placement, chain stitching, repair and legalisation
$(TILE_STAMPS)/global_place.sha: $(TILE_DIR)/5_scan.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/tile/global_place.tcl $(TILE_FUNC_SDC),TILE_DENSITY)

$(TILE_DIR)/6_1_global_place.odb: $(TILE_STAMPS)/global_place.sha
	rm -f $(TILE_LOGS)/6_1_global_place.log $(TILE_LOGS)/6_1_global_place.time
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/5_scan.odb TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/6_1_global_place.time $(OPENROAD_TCL) -log $(TILE_LOGS)/6_1_global_place.log flow/tile/global_place.tcl

$(TILE_STAMPS)/stitch.sha: $(TILE_DIR)/6_1_global_place.odb FORCE
	$(call content_stamp,$< flow/tile/scan_stitch.py,TILE_SCAN_CHAINS TILE_SCAN_MAX)

$(TILE_DIR)/6_2_stitch.odb: $(TILE_STAMPS)/stitch.sha
	rm -f $(TILE_LOGS)/6_2_stitch.time
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/6_1_global_place.odb TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/6_2_stitch.time $(OPENROAD_PY) flow/tile/scan_stitch.py 2>&1 | tee $(TILE_LOGS)/6_2_stitch.log

$(TILE_STAMPS)/place.sha: $(TILE_DIR)/6_2_stitch.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/tile/report.tcl flow/tile/place.tcl $(TILE_FUNC_SDC),TILE_LATE_VTS TILE_SLVT_PCT)

$(TILE_DIR)/6_place.odb: $(TILE_STAMPS)/place.sha
	rm -f $(TILE_LOGS)/6_place.log $(TILE_LOGS)/6_place.time
	$(TILE_ENV) $(TILE_LATE_ENV) TILE_INPUT=$(TILE_DIR)/6_2_stitch.odb TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/6_place.time $(OPENROAD_TCL) -log $(TILE_LOGS)/6_place.log flow/tile/place.tcl

# 7 clock tree, with setup and hold repair on the built tree
$(TILE_STAMPS)/cts.sha: $(TILE_DIR)/6_place.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/tile/report.tcl flow/tile/cts.tcl flow/tile/clock.tcl flow/scan_enable_tree.tcl $(TILE_FUNC_SDC),TILE_LATE_VTS TILE_SLVT_PCT)

$(TILE_DIR)/7_cts.odb: $(TILE_STAMPS)/cts.sha
	rm -f $(TILE_LOGS)/7_cts.log $(TILE_LOGS)/7_cts.time
	$(TILE_ENV) $(TILE_LATE_ENV) TILE_INPUT=$(TILE_DIR)/6_place.odb TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/7_cts.time $(OPENROAD_TCL) -log $(TILE_LOGS)/7_cts.log flow/tile/cts.tcl

# 8 global route, 9 detailed route and fill into the final database, its DEF and SPEF
$(TILE_STAMPS)/groute.sha: $(TILE_DIR)/7_cts.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/tile/report.tcl flow/tile/groute.tcl $(TILE_FUNC_SDC),TILE_LATE_VTS TILE_SLVT_PCT)

$(TILE_DIR)/8_groute.odb: $(TILE_STAMPS)/groute.sha
	rm -f $(TILE_LOGS)/8_groute.log $(TILE_LOGS)/8_groute.time
	$(TILE_ENV) $(TILE_LATE_ENV) TILE_INPUT=$(TILE_DIR)/7_cts.odb TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/8_groute.time $(OPENROAD_TCL) -log $(TILE_LOGS)/8_groute.log flow/tile/groute.tcl

$(TILE_STAMPS)/route.sha: $(TILE_DIR)/8_groute.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/tile/report.tcl flow/tile/route.tcl $(TILE_FUNC_SDC),TILE_LATE_VTS TILE_SLVT_PCT TILE_ROUTE_PASSES)

$(TILE_DIR)/6_routed.odb: $(TILE_STAMPS)/route.sha
	rm -f $(TILE_LOGS)/9_route.log $(TILE_LOGS)/9_route.time
	$(TILE_ENV) $(TILE_LATE_ENV) TILE_INPUT=$(TILE_DIR)/8_groute.odb TILE_OUTPUT=$@ TILE_ROUTE_PASSES=$(TILE_ROUTE_PASSES) \
	$(TIMED) $(TILE_LOGS)/9_route.time $(OPENROAD_TCL) -log $(TILE_LOGS)/9_route.log flow/tile/route.tcl

# 10 ECO on the routed database into the final database, its DEF and SPEF
$(TILE_STAMPS)/eco.sha: $(TILE_DIR)/6_routed.odb FORCE
	$(call content_stamp,$< $(TILE_DIR)/6_routed.spef flow/common.tcl flow/tile/report.tcl flow/tile/eco.tcl $(TILE_FUNC_SDC),TILE_LATE_VTS TILE_SLVT_PCT)

$(TILE_DIR)/6_final.odb: $(TILE_STAMPS)/eco.sha
	rm -f $(TILE_LOGS)/10_eco.log $(TILE_LOGS)/10_eco.time
	$(TILE_ENV) $(TILE_LATE_ENV) TILE_INPUT=$(TILE_DIR)/6_routed.odb TILE_OUTPUT=$@ TILE_ECO_PHASE=plan \
	$(TIMED) $(TILE_LOGS)/10_eco.time $(OPENROAD_TCL) -log $(TILE_LOGS)/10_eco_plan.log flow/tile/eco.tcl
	$(TILE_ENV) $(TILE_LATE_ENV) TILE_INPUT=$(TILE_DIR)/6_routed.odb TILE_OUTPUT=$@ TILE_ECO_PHASE=apply \
	$(TIMED) $(TILE_LOGS)/10_eco.time $(OPENROAD_TCL) -log $(TILE_LOGS)/10_eco.log flow/tile/eco.tcl

# GDS, streamed by KLayout from the final DEF
$(TILE_STAMPS)/gds.sha: $(TILE_DIR)/6_final.odb FORCE
	$(call content_stamp,$(TILE_DIR)/6_final.def flow/tile/gds.py,TILE_LATE_VTS)

$(TILE_DIR)/6_final.gds: $(TILE_STAMPS)/gds.sha
	rm -f $(TILE_LOGS)/10_gds.time
	TILE_TOP=$(TILE) TILE_DEF=$(TILE_DIR)/6_final.def KIT_VTS="$(TILE_LATE_VTS)" TILE_OUTPUT=$@ \
	$(TIMED) $(TILE_LOGS)/10_gds.time $(KLAYOUT_PYTHON) flow/tile/gds.py 2>&1 | tee $(TILE_LOGS)/10_gds.log

# Views of the routed tile for the cluster, one session a corner
$(TILE_STAMPS)/views.sha: $(TILE_DIR)/6_final.odb FORCE
	$(call content_stamp,$< flow/common.tcl flow/tile/views.tcl flow/tile/view_derates.tcl flow/tile/view_derates.py $(TILE_FUNC_SDC),TILE_LATE_VTS)

$(TILE_LEF): $(TILE_STAMPS)/views.sha
	@mkdir -p $(@D)
	rm -f $(TILE_LOGS)/views_lef.log $(TILE_LOGS)/views_lef.time
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/6_final.odb TILE_VIEW=lef TILE_VIEWS=1 TILE_OUTPUT=$@ \
	KIT_VTS="$(TILE_LATE_VTS)" KIT_CORNERS=SS \
	$(TIMED) $(TILE_LOGS)/views_lef.time $(OPENROAD_TCL) -log $(TILE_LOGS)/views_lef.log flow/tile/views.tcl

$(TILE_DIR)/views/$(TILE)_%.lib: $(TILE_STAMPS)/views.sha
	@mkdir -p $(@D)
	rm -f $(TILE_LOGS)/views_$*.log $(TILE_LOGS)/views_$*.time
	$(TILE_ENV) TILE_INPUT=$(TILE_DIR)/6_final.odb TILE_VIEW=liberty TILE_VIEWS=1 TILE_OUTPUT=$@ \
	KIT_VTS="$(TILE_LATE_VTS)" KIT_CORNERS=$* \
	$(TIMED) $(TILE_LOGS)/views_$*.time $(OPENROAD_TCL) -log $(TILE_LOGS)/views_$*.log flow/tile/views.tcl
	$(PYTHON) flow/tile/view_derates.py $@ $(basename $@).derates | tee -a $(TILE_LOGS)/views_$*.log

# Constraint and tap check of the placed tile
tile-early: $(TILE_DIR)/6_place.odb
	signoff validate signoff/$(TILE).toml
	signoff run signoff/$(TILE).toml --early $< --out $(TILE_DIR)/early

# Whole sign-off run of the routed tile
tile-signoff: $(TILE_DIR)/1_synth.v $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.gds
	signoff validate signoff/$(TILE).toml
	signoff run signoff/$(TILE).toml -j $(THREADS) --out $(TILE_DIR)/signoff

tile-clean:
	rm -rf $(TILE_DIR)/*.v $(TILE_DIR)/*.odb $(TILE_DIR)/*.def $(TILE_DIR)/*.spef $(TILE_DIR)/*.gds \
	  $(TILE_DIR)/views $(TILE_DIR)/logs $(TILE_DIR)/reports $(TILE_DIR)/stamps $(TILE_DIR)/early $(TILE_DIR)/signoff

# Layout and congestion pictures of the global and the detailed route
tile-pictures: $(TILE_DIR)/8_groute.odb $(TILE_DIR)/6_final.odb
	for database in $^; do \
	  TILE_INPUT=$$database TILE_REPORTS=$(TILE_REPORTS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -gui -no_settings flow/tile/picture.tcl; \
	done

# Interim views from the global-route database, for the cluster's runs before the tile is routed:
# make tile-interim-views, then CLUSTER_TILE_VIEWS=build/viu_tile/interim_views on the cluster's targets.
TILE_INTERIM_VIEWS := $(TILE_DIR)/interim_views
.PHONY: tile-interim-views
tile-interim-views: $(TILE_DIR)/8_groute.odb
	@mkdir -p $(TILE_INTERIM_VIEWS)
	$(TILE_ENV) TILE_INPUT=$< TILE_VIEW=lef TILE_VIEWS=1 TILE_OUTPUT=$(TILE_INTERIM_VIEWS)/$(TILE).lef \
	  KIT_VTS="$(TILE_LATE_VTS)" KIT_CORNERS=SS $(OPENROAD_TCL) -log $(TILE_LOGS)/interim_lef.log flow/tile/views.tcl
	for corner in SS TT FF; do \
	  $(TILE_ENV) TILE_INPUT=$< TILE_VIEW=liberty TILE_VIEWS=1 TILE_INTERIM=1 \
	    TILE_OUTPUT=$(TILE_INTERIM_VIEWS)/$(TILE)_$$corner.lib KIT_VTS="$(TILE_LATE_VTS)" KIT_CORNERS=$$corner \
	    $(OPENROAD_TCL) -log $(TILE_LOGS)/interim_$$corner.log flow/tile/views.tcl && \
	  $(PYTHON) flow/tile/view_derates.py $(TILE_INTERIM_VIEWS)/$(TILE)_$$corner.lib \
	    $(TILE_INTERIM_VIEWS)/$(TILE)_$$corner.derates || exit 1; \
	done
