# Top level stages

include $(ROOT)/flow/top/settings.mk

.PHONY: top-script top top-synth top-floorplan top-pins top-pdn top-place top-congestion top-check top-early top-cts \
  top-global-route top-route top-final top-views top-signoff top-handoff-timing clean-top

TOP_LEVEL_ENV = DESIGN_NAME=$(TOP) BUILD_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_BUILD)/reports \
  FLOW_SDC=$(TOP_FUNC_SDC) SIGNAL_LAYERS=$(TOP_MIN_ROUTING_LAYER)-$(TOP_MAX_ROUTING_LAYER) \
  LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$(TOP_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_MACRO_LIBS_FAST)" ROUTING_SETUP=flow/top/routing_setup.tcl \
  GATE_CLOCK_LATENCY=$(TOP_GATE_LATENCY)
$(TOP_BUILD)/%: LEVEL_ENV = $(TOP_LEVEL_ENV)

top: top-place top-check

# Synthesis
# The tile is read for its ports alone and stays one instance of a macro.
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/1_synth.md5: FORCE
	$(call stamp,$(TOP_FILES) flow/common/synth.tcl flow/common/abc_delay.script flow/top/strip_parameters.py,\
	  $(call values,LIB_SLOW DONT_USE_CELLS CLOCK_PERIOD_PS TOP_SYNTH_BLACKBOXES TOP_SYNTH_MACRO_LIBS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/1_synth.md5
	@test -n "$(TOP_FILES)" || { echo "synth: no RTL files for $(TOP)"; exit 1; }
	cd $(ROOT) && $(LEVEL_ENV) SYNTH_FILES="$(TOP_FILES)" SYNTH_NETLIST=$(@D)/synth_yosys.v \
	  SYNTH_BLACKBOXES="$(TOP_SYNTH_BLACKBOXES)" SYNTH_MACRO_LIBS="$(TOP_SYNTH_MACRO_LIBS)" \
	  ABC_SCRIPT=flow/common/abc_delay.script \
	  $(YOSYS) -c flow/common/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	cd $(ROOT) && $(PYTHON) flow/top/strip_parameters.py $(@D)/synth_yosys.v $@
	@grep -E "cells$$|Chip area" $(@D)/reports/synth_stat.txt | sed 's/^ */synth: /'

# Floorplan, SRAM array and tile row
top-floorplan: $(TOP_BUILD)/4_tiles.odb

$(TOP_BUILD)/2_floorplan.md5: FORCE $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)
	$(call stamp,flow/common/open.tcl flow/top/floorplan.tcl $(TOP_TILE_LEF),\
	  $(call values,TOP_LOWER_CHANNEL_ROWS TOP_UPPER_CHANNEL_ROWS TOP_TILE_CHANNEL TOP_COLUMN_PITCH TOP_SIDE_HALO \
	    TOP_CORE_MARGIN_X TOP_CORE_MARGIN_Y SITE ROW_HEIGHT TRACK_LAYERS TRACK_PITCH_X TRACK_PITCH_Y TIE_SEPARATION))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/2_floorplan.md5
	$(call run_openroad,flow/top/floorplan.tcl)

$(TOP_BUILD)/3_macros.md5: FORCE
	$(call stamp,flow/top/place_macros.py,$(call values,TOP_UPPER_CHANNEL_ROWS TOP_COLUMN_PITCH TOP_SIDE_HALO))

$(TOP_BUILD)/3_macros.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_macros.md5
	$(call run_python,flow/top/place_macros.py)

$(TOP_BUILD)/4_tiles.md5: FORCE
	$(call stamp,flow/top/place_tiles.py,$(call values,TOP_TILE_CHANNEL TOP_ROW_END_STRIP))

$(TOP_BUILD)/4_tiles.odb: $(TOP_BUILD)/3_macros.odb $(TOP_BUILD)/4_tiles.md5
	$(call run_python,flow/top/place_tiles.py)

# Pins
top-pins: $(TOP_BUILD)/5_pins.odb

$(TOP_BUILD)/5_pins.md5: FORCE
	$(call stamp,flow/top/place_pins.py,$(call values,TOP_EDGE_PIN_LAYER TOP_NORTH_PIN_LAYER TOP_NORTH_PIN_STEP TOP_STUB_PIN_STEP))

$(TOP_BUILD)/5_pins.odb: $(TOP_BUILD)/4_tiles.odb $(TOP_BUILD)/5_pins.md5
	$(call run_python,flow/top/place_pins.py)

# Scan flops, before the grid
$(TOP_BUILD)/6_scan.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/scan_replace.tcl,)

$(TOP_BUILD)/6_scan.odb: $(TOP_BUILD)/5_pins.odb $(TOP_BUILD)/6_scan.md5
	$(call run_openroad,flow/common/scan_replace.tcl)

# Power grid
top-pdn: $(TOP_BUILD)/7_pdn.odb $(TOP_BUILD)/reports/7_tm2_spacing.txt

$(TOP_BUILD)/7_pdn.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/top/pdn.tcl,\
	  $(call values,TOP_RING_WIDTH TOP_RING_SPACING TOP_RING_OFFSET TOP_STRAP_PITCH TOP_STRAP_OFFSET TOP_TM1_WIDTH \
	    TOP_TM2_WIDTH TOP_SRAM_STRAP_WIDTH TOP_SRAM_STRAP_PITCH TOP_SRAM_STRAP_OFFSET TOP_SRAM_ROW_HALO))

$(TOP_BUILD)/7_pdn.odb: $(TOP_BUILD)/6_scan.odb $(TOP_BUILD)/7_pdn.md5
	$(call run_openroad,flow/top/pdn.tcl)

$(TOP_BUILD)/reports/7_tm2_spacing.txt: $(TOP_BUILD)/7_pdn.odb $(ROOT)/flow/top/check_tm2.py
	cd $(ROOT) && STAGE_INPUT=$< TM2_REPORT=$@ $(OPENROAD) -python -no_init -no_splash -threads $(THREADS) \
	  flow/top/check_tm2.py 2>&1 | tee $(TOP_BUILD)/logs/7_tm2_spacing.log

# Placement
top-place: $(TOP_BUILD)/8_place.odb $(TOP_BUILD)/reports/7_tm2_spacing.txt $(TOP_BUILD)/reports/8_place_setup.txt \
  $(TOP_BUILD)/reports/8_place_summary.txt $(TOP_BUILD)/reports/8_place_alignment.txt $(TOP_IMAGE)

# The tile's Liberty views enter here, since they steer timing-driven placement and repair.
$(TOP_BUILD)/8_1_global_place.md5: FORCE $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)
	$(call stamp,flow/common/open.tcl flow/top/global_place.tcl flow/top/feedthroughs.tcl $(TOP_FUNC_SDC) $(TOP_TILE_LIB_SLOW) \
	  $(TOP_TILE_LIB_FAST),$(call values,TOP_PLACE_DENSITY TOP_PLACE_TIMING_DRIVEN TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER \
	    TOP_LAYER_ADJUSTMENTS TOP_GATE_LATENCY TOP_FEEDTHROUGH_CELL TOP_FEEDTHROUGH_ROWS TOP_WEST_ZONE_WIDTH TOP_WEST_ZONE_DENSITY))

$(TOP_BUILD)/8_1_global_place.odb: private STAGE_ENV = PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_TIMING_DRIVEN=$(TOP_PLACE_TIMING_DRIVEN)
$(TOP_BUILD)/8_1_global_place.odb: $(TOP_BUILD)/7_pdn.odb $(TOP_BUILD)/8_1_global_place.md5
	$(call run_openroad,flow/top/global_place.tcl)

$(TOP_BUILD)/8_2_scan_stitch.md5: FORCE
	$(call stamp,flow/common/scan_stitch.py,$(call values,TOP_SCAN_CHAINS TOP_SCAN_FIRST_CHAIN TOP_SCAN_BAND_HEIGHT))

$(TOP_BUILD)/8_2_scan_stitch.odb: private STAGE_ENV = SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_FIRST_CHAIN=$(TOP_SCAN_FIRST_CHAIN) \
  SCAN_BAND_HEIGHT=$(TOP_SCAN_BAND_HEIGHT) SCAN_ENABLE_PORT=scan_en SCAN_IN_PORT='scan_in[{}]' \
  SCAN_OUT_PORT='scan_out[{}]' SCAN_REPORT=$(TOP_BUILD)/reports/scan_chains.txt
$(TOP_BUILD)/8_2_scan_stitch.odb: $(TOP_BUILD)/8_1_global_place.odb $(TOP_BUILD)/8_2_scan_stitch.md5
	$(call run_python,flow/common/scan_stitch.py)

$(TOP_BUILD)/8_3_ties.md5: FORCE
	$(call stamp,flow/common/tie_share.py,$(call values,TIE_HI_CELL TIE_LO_CELL TIE_MAX_FANOUT TIE_MAX_SPAN))

$(TOP_BUILD)/8_3_ties.odb: $(TOP_BUILD)/8_2_scan_stitch.odb $(TOP_BUILD)/8_3_ties.md5
	$(call run_python,flow/common/tie_share.py)

$(TOP_BUILD)/8_place.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/detail_place.tcl flow/top/detail_place.tcl flow/top/port_buffers.tcl \
	  flow/top/mirroring.tcl flow/top/feedthroughs.tcl $(TOP_FUNC_SDC),$(call values,TOP_FREE_PORTS TOP_GATE_LATENCY \
	    TOP_PORT_BUFFER_CELL TOP_FEEDTHROUGH_CELL TOP_FEEDTHROUGH_ROWS))

$(TOP_BUILD)/8_place.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TOP_FREE_PORTS)" PORT_BUFFER_CELL=$(TOP_PORT_BUFFER_CELL)
$(TOP_BUILD)/8_place.odb: $(TOP_BUILD)/8_3_ties.odb $(TOP_BUILD)/8_place.md5
	$(call run_openroad,flow/top/detail_place.tcl)

# Placement reports
# The report session loads the slow corner alone, so that its slack is that corner's.
$(TOP_BUILD)/reports/8_place_setup.txt: $(TOP_BUILD)/8_place.odb $(ROOT)/flow/common/report.tcl $(ROOT)/$(TOP_FUNC_SDC)
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) CORNERS=slow REPORT_STAGE=8_place \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/report.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_place_report.log

$(TOP_BUILD)/reports/8_place_summary.txt: $(TOP_BUILD)/8_place.odb $(ROOT)/flow/top/summary.py
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) SUMMARY=$@ $(OPENROAD) -python -no_init -no_splash -threads $(THREADS) \
	  flow/top/summary.py 2>&1 | tee $(TOP_BUILD)/logs/8_place_summary.log

$(TOP_BUILD)/reports/8_place_alignment.txt: $(TOP_BUILD)/8_place.odb $(ROOT)/flow/top/check_alignment.py
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) ALIGNMENT=$@ $(OPENROAD) -python -no_init -no_splash -threads $(THREADS) \
	  flow/top/check_alignment.py 2>&1 | tee $(TOP_BUILD)/logs/8_place_alignment.log

# The picture paints cells by kind over the macros and blockages, without wires or the grid.
$(TOP_IMAGE): $(TOP_BUILD)/8_place.odb $(ROOT)/flow/top/image.py
	cd $(ROOT) && STAGE_INPUT=$< IMAGE=$@ $(OPENROAD) -python -no_init -no_splash -threads $(THREADS) \
	  flow/top/image.py 2>&1 | tee $(TOP_BUILD)/logs/8_place_image.log

# Congestion outlook
top-congestion: $(TOP_BUILD)/reports/8_place_congestion.rpt

$(TOP_BUILD)/reports/8_place_congestion.rpt: $(TOP_BUILD)/8_place.odb $(ROOT)/flow/common/congestion.tcl
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) CORNERS=slow REPORT_STAGE=8_place \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/congestion.tcl 2>&1 | tee $(TOP_BUILD)/logs/8_place_congestion.log

# Checks
top-check: $(TOP_BUILD)/reports/8_place_alignment.txt $(TOP_BUILD)/reports/7_tm2_spacing.txt \
  $(TOP_BUILD)/reports/8_place_floorplan.txt

$(TOP_BUILD)/reports/8_place_floorplan.txt: $(TOP_BUILD)/8_place.odb $(ROOT)/flow/top/check_floorplan.py $(ROOT)/flow/top/settings.mk
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) FLOORPLAN_CHECK=$@ TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
	  TOP_SCAN_FIRST_CHAIN=$(TOP_SCAN_FIRST_CHAIN) $(OPENROAD) -python -no_init -no_splash -threads $(THREADS) \
	  flow/top/check_floorplan.py 2>&1 | tee $(TOP_BUILD)/logs/8_place_floorplan.log

top-early: $(TOP_BUILD)/8_place.odb
	cd $(ROOT) && signoff run signoff/$(TOP).toml --early $<

clean-top:
	rm -rf $(TOP_BUILD)

# Stage reports
# Each report session loads one corner, so that its slack is that corner's alone.
define top_report
$(TOP_BUILD)/reports/$(1)_$(2)_setup.txt: $(TOP_BUILD)/$(1).odb $(ROOT)/flow/common/report.tcl $(ROOT)/$(TOP_FUNC_SDC)
	cd $(ROOT) && STAGE_INPUT=$$< $$(LEVEL_ENV) $(4) CLOCK_TREE_BUILT=1 CORNERS=$(2) REPORT_STAGE=$(1)_$(2) \
	  REPORT_PARASITICS=$(3) $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) flow/common/report.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/$(1)_$(2)_report.log
endef
TOP_CORNER_REPORTS = $(foreach corner,slow fast,$(TOP_BUILD)/reports/$(1)_$(corner)_setup.txt)

# Clock tree
top-cts: $(TOP_BUILD)/9_cts.odb $(call TOP_CORNER_REPORTS,9_cts)

$(TOP_BUILD)/9_cts.md5: FORCE $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_FAST)
	$(call stamp,flow/common/open.tcl flow/top/clock_tree.tcl flow/top/clock_balance.tcl flow/top/mirroring.tcl $(TOP_FUNC_SDC) $(TOP_TILE_LIB_SLOW) \
	  $(TOP_TILE_LIB_FAST),$(call values,TOP_FREE_PORTS TOP_CTS_CLUSTER_SIZE TOP_CTS_CLUSTER_DIAMETER TOP_CTS_BUF_DISTANCE \
	    TOP_CTS_BUFFERS TOP_CTS_ROOT_BUFFER TOP_CTS_SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_FINE_RANGE TOP_HOLD_COARSE_CELLS \
	    TOP_CLOCK_BALANCE_CELL TOP_CLOCK_BALANCE_TOLERANCE TOP_CLOCK_BALANCE_STEP TOP_CLOCK_BALANCE_DERATE))

$(TOP_BUILD)/9_cts.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TOP_FREE_PORTS)" \
  CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) \
  CTS_BUF_DISTANCE=$(TOP_CTS_BUF_DISTANCE) CTS_BUFFERS="$(TOP_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
  SETUP_MARGIN=$(TOP_CTS_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  HOLD_FINE_RANGE=$(TOP_HOLD_FINE_RANGE) HOLD_COARSE_CELLS="$(TOP_HOLD_COARSE_CELLS)" \
  CLOCK_BALANCE_CELL=$(TOP_CLOCK_BALANCE_CELL) CLOCK_BALANCE_TOLERANCE=$(TOP_CLOCK_BALANCE_TOLERANCE) \
  CLOCK_BALANCE_STEP=$(TOP_CLOCK_BALANCE_STEP) CLOCK_BALANCE_DERATE=$(TOP_CLOCK_BALANCE_DERATE)
$(TOP_BUILD)/9_cts.odb: $(TOP_BUILD)/8_place.odb $(TOP_BUILD)/9_cts.md5
	$(call run_openroad,flow/top/clock_tree.tcl)

$(eval $(call top_report,9_cts,slow,placement))
$(eval $(call top_report,9_cts,fast,placement))

# Route preparation
# Diodes go beside the tile edges, and the clock nets lose their non-default rules.
$(TOP_BUILD)/10_prepare.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/top/prepare_route.tcl,$(call values,ANTENNA_CELL))

$(TOP_BUILD)/10_prepare.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1
$(TOP_BUILD)/10_prepare.odb: $(TOP_BUILD)/9_cts.odb $(TOP_BUILD)/10_prepare.md5
	$(call run_openroad,flow/top/prepare_route.tcl)

# Global route
top-global-route: $(TOP_BUILD)/11_2_reroute.odb $(call TOP_CORNER_REPORTS,11_2_reroute)

$(TOP_BUILD)/11_global_route.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/top/global_route.tcl flow/top/routing_setup.tcl $(TOP_FUNC_SDC),\
	  $(call values,TOP_FREE_PORTS TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_LAYER_ADJUSTMENTS \
	    TOP_ROUTE_SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_FINE_RANGE TOP_HOLD_COARSE_CELLS ANTENNA_CELL))

$(TOP_BUILD)/11_global_route.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TOP_FREE_PORTS)" CLOCK_TREE_BUILT=1 \
  SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  HOLD_FINE_RANGE=$(TOP_HOLD_FINE_RANGE) HOLD_COARSE_CELLS="$(TOP_HOLD_COARSE_CELLS)"
$(TOP_BUILD)/11_global_route.odb: $(TOP_BUILD)/10_prepare.odb $(TOP_BUILD)/11_global_route.md5
	$(call run_openroad,flow/top/global_route.tcl)

# Global route of the repaired placement, in a session of its own
$(TOP_BUILD)/11_2_reroute.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/top/reroute.tcl flow/top/routing_setup.tcl $(TOP_FUNC_SDC),\
	  $(call values,TOP_FREE_PORTS TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_LAYER_ADJUSTMENTS TOP_ROUTE_SETUP_MARGIN))

$(TOP_BUILD)/11_2_reroute.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TOP_FREE_PORTS)" CLOCK_TREE_BUILT=1 \
  SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN)
$(TOP_BUILD)/11_2_reroute.odb: $(TOP_BUILD)/11_global_route.odb $(TOP_BUILD)/11_2_reroute.md5
	$(call run_openroad,flow/top/reroute.tcl)

$(eval $(call top_report,11_2_reroute,slow,global_routing))
$(eval $(call top_report,11_2_reroute,fast,global_routing))

# Detailed route
top-route: $(TOP_BUILD)/12_route.odb

$(TOP_BUILD)/12_route.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/detail_route.tcl,\
	  $(call values,TOP_ROUTE_ITERATIONS TOP_ROUTE_THREADS TOP_ANTENNA_ROUNDS ANTENNA_CELL))

$(TOP_BUILD)/12_route.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  ANTENNA_ROUNDS=$(TOP_ANTENNA_ROUNDS)
$(TOP_BUILD)/12_route.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/12_route.odb: $(TOP_BUILD)/11_2_reroute.odb $(TOP_BUILD)/12_route.md5
	$(call run_openroad,flow/common/detail_route.tcl)

# Timing ECO
# The stage times the detailed route on extracted wires, resizes for setup and adds delay cells for hold
# among locked cells, and routes globally again; the next stage details that route.
$(TOP_BUILD)/12_1_eco.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/top/eco_timing.tcl flow/top/clock_balance.tcl flow/common/eco_timing.tcl flow/common/extract.tcl \
	  flow/common/scale_spef.py flow/top/routing_setup.tcl,$(call values,RCX_CAP_SCALE TOP_FREE_PORTS TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_HOLD_FINE_RANGE TOP_HOLD_COARSE_CELLS \
	    TOP_ECO_SETUP_FLOOR TOP_ECO_HOLD_CELL TOP_ECO_CLOCK_LEAF_REACH \
	    TOP_CLOCK_BALANCE_CELL TOP_CLOCK_BALANCE_TOLERANCE TOP_CLOCK_BALANCE_STEP TOP_CLOCK_BALANCE_DERATE TOP_ECO_DESIGN_MARGIN))

$(TOP_BUILD)/12_1_eco.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TOP_FREE_PORTS)" CLOCK_TREE_BUILT=1 \
  ECO_CLOCK_BALANCE=1 ECO_DESIGN_MARGIN=$(TOP_ECO_DESIGN_MARGIN) CLOCK_BALANCE_CELL=$(TOP_CLOCK_BALANCE_CELL) CLOCK_BALANCE_TOLERANCE=$(TOP_CLOCK_BALANCE_TOLERANCE) \
  CLOCK_BALANCE_STEP=$(TOP_CLOCK_BALANCE_STEP) CLOCK_BALANCE_DERATE=$(TOP_CLOCK_BALANCE_DERATE) \
  SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) HOLD_FINE_RANGE=$(TOP_HOLD_FINE_RANGE) \
  ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) ECO_CLOCK_LEAF_REACH=$(TOP_ECO_CLOCK_LEAF_REACH) \
  MACRO_LIBS_SLOW="$(TOP_FINAL_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_FINAL_MACRO_LIBS_FAST)" \
  HOLD_COARSE_CELLS="$(TOP_HOLD_COARSE_CELLS)"
$(TOP_BUILD)/12_1_eco.odb: $(TOP_BUILD)/12_route.odb $(TOP_BUILD)/12_1_eco.md5 $(TOP_FINAL_TILE_LIB_SLOW) \
  $(TOP_FINAL_TILE_LIB_FAST)
	$(call run_openroad,flow/top/eco_timing.tcl)

# Route after the first ECO
# As the route after the second ECO, with the readout port buffer nets freed for antenna repair and
# kept again before the database is written (flow/top/eco_route.tcl).
$(TOP_BUILD)/12_2_route.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/detail_route.tcl flow/top/eco_route.tcl,\
	  $(call values,TOP_ROUTE_ITERATIONS TOP_ROUTE_THREADS TOP_ECO_ANTENNA_ROUNDS ANTENNA_CELL) ROUTE_HOLD_READOUT=1)

$(TOP_BUILD)/12_2_route.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) ROUTE_HOLD_READOUT=1
$(TOP_BUILD)/12_2_route.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/12_2_route.odb: $(TOP_BUILD)/12_1_eco.odb $(TOP_BUILD)/12_2_route.md5
	$(call run_openroad,flow/top/eco_route.tcl)

# Second timing ECO
# It repeats the ECO on the ECO's route, with slew repaired to TOP_ECO2_MAX_TRANSITION first.
$(TOP_BUILD)/12_3_eco.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/top/eco_timing.tcl flow/top/clock_balance.tcl flow/common/eco_timing.tcl flow/common/extract.tcl \
	  flow/common/scale_spef.py flow/top/routing_setup.tcl,$(call values,RCX_CAP_SCALE TOP_FREE_PORTS TOP_ECO_SETUP_MARGIN \
	    TOP_ECO_HOLD_MARGIN TOP_HOLD_FINE_RANGE TOP_HOLD_COARSE_CELLS TOP_ECO_SETUP_FLOOR TOP_ECO_HOLD_CELL \
	    TOP_ECO_CLOCK_LEAF_REACH \
	    TOP_CLOCK_BALANCE_CELL TOP_CLOCK_BALANCE_TOLERANCE TOP_CLOCK_BALANCE_STEP TOP_CLOCK_BALANCE_DERATE TOP_ECO_DESIGN_MARGIN TOP_ECO2_MAX_TRANSITION TOP_ECO2_HOLD_MARGIN))

$(TOP_BUILD)/12_3_eco.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TOP_FREE_PORTS)" CLOCK_TREE_BUILT=1 \
  ECO_CLOCK_BALANCE=1 ECO_DESIGN_MARGIN=$(TOP_ECO_DESIGN_MARGIN) CLOCK_BALANCE_CELL=$(TOP_CLOCK_BALANCE_CELL) CLOCK_BALANCE_TOLERANCE=$(TOP_CLOCK_BALANCE_TOLERANCE) \
  CLOCK_BALANCE_STEP=$(TOP_CLOCK_BALANCE_STEP) CLOCK_BALANCE_DERATE=$(TOP_CLOCK_BALANCE_DERATE) \
  SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO2_HOLD_MARGIN) HOLD_FINE_RANGE=$(TOP_HOLD_FINE_RANGE) \
  ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) ECO_CLOCK_LEAF_REACH=$(TOP_ECO_CLOCK_LEAF_REACH) \
  MACRO_LIBS_SLOW="$(TOP_FINAL_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_FINAL_MACRO_LIBS_FAST)" \
  HOLD_COARSE_CELLS="$(TOP_HOLD_COARSE_CELLS)" ECO_MAX_TRANSITION=$(TOP_ECO2_MAX_TRANSITION)
$(TOP_BUILD)/12_3_eco.odb: $(TOP_BUILD)/12_2_route.odb $(TOP_BUILD)/12_3_eco.md5 $(TOP_FINAL_TILE_LIB_SLOW) \
  $(TOP_FINAL_TILE_LIB_FAST)
	$(call run_openroad,flow/top/eco_timing.tcl)

$(TOP_BUILD)/12_4_route.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS)
$(TOP_BUILD)/12_4_route.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/12_4_route.odb: $(TOP_BUILD)/12_3_eco.odb $(TOP_BUILD)/12_4_route.md5
	$(call run_openroad,flow/top/eco_route.tcl)

$(TOP_BUILD)/12_4_route.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/detail_route.tcl flow/top/eco_route.tcl,\
	  $(call values,TOP_ROUTE_ITERATIONS TOP_ROUTE_THREADS TOP_ECO_ANTENNA_ROUNDS ANTENNA_CELL))

# Closing ECO
# The stage edits the routed design, routes it again, and then repairs and routes in rounds in the same
# session while the extracted route misses a target (flow/top/eco_closing.tcl). It keeps the edited
# database before its route as 12_5_eco_edited.odb and each round's route as 12_5_eco_routeN.odb.
$(TOP_BUILD)/12_5_eco.md5: FORCE $(TOP_TILE_ANTENNA_VIEW)
	$(call stamp,flow/common/open.tcl flow/top/eco_closing.tcl flow/common/detail_route.tcl flow/common/extract.tcl \
	  flow/common/scale_spef.py flow/top/routing_setup.tcl flow/top/tile_antenna.tcl flow/top/macro_antenna.tcl \
	  flow/top/eco_feedthroughs.tcl flow/top/feedthroughs.tcl $(TOP_TILE_ANTENNA_VIEW),\
	  $(call values,TOP_TILE_ANTENNA_LIMIT TOP_TILE_ANTENNA_FLOOR TOP_MACRO_ANTENNA_LEFS TOP_MACRO_ANTENNA_LIMIT RCX_CAP_SCALE TOP_FREE_PORTS TOP_ROUTE_ITERATIONS \
	    TOP_ROUTE_THREADS TOP_ECO_ANTENNA_ROUNDS ANTENNA_CELL TOP_ECO3_SETUP_MARGIN TOP_ECO3_HOLD_MARGIN TOP_HOLD_FINE_RANGE \
	    TOP_HOLD_COARSE_CELLS TOP_ECO3_DESIGN_MARGIN TOP_ECO3_ANTENNA_RATIO TOP_ECO3_ANTENNA_BUFFERS \
	    TOP_ECO3_EARLY_CLOCK_REGISTERS TOP_ECO3_EARLY_CLOCK_LEVELS TOP_ECO3_EARLY_CLOCK_CELL TOP_ECO3_DELAY_TILES \
	    TOP_ECO3_DELAY_TILE_CELL TOP_ECO3_REROUTE_ALL TOP_ECO3_POST_ROUNDS TOP_ECO3_POST_SETUP_MARGIN \
	    TOP_ECO3_POST_HOLD_MARGIN TOP_ECO3_POST_DESIGN_MARGIN TOP_ECO3_LATE_CLOCK_REGISTERS TOP_ECO3_LATE_CLOCK_STAGES \
	    TOP_ECO3_LATE_CLOCK_CELL TOP_ECO3_EARLY_PIN_LATE TOP_ECO3_EARLY_PIN_CELL TOP_ECO3_EARLY_PIN_MOST \
	    TOP_ECO3_RESET_DELAY_REGISTERS TOP_ECO3_RESET_DELAY_PIN TOP_ECO3_RESET_DELAY_CELL TOP_ECO3_MACRO_OUTPUT_CAP \
	    TOP_ECO3_MACRO_OUTPUT_CELL TOP_ECO3_CAPACITANCE_CELL TOP_ECO3_FEEDTHROUGH_CELL TOP_ECO3_FEEDTHROUGH_ROWS \
	    TOP_ECO3_LATE_CLOCK_STEP TOP_ECO3_LATE_CLOCK_GUARD TOP_ECO3_SKEW_PORT_LIMIT TOP_ECO3_SKEW_PORT_GUARD \
	    TOP_ECO3_SKEW_SPREAD_LIMIT TOP_ECO3_SKEW_SPREAD_GUARD TOP_ECO3_CLOCK_RESIZE TOP_ECO3_GATE_DELAY \
	    TOP_ECO3_GATE_DELAY_CELL TOP_ECO3_SRAM_CLOCK_BELOW TOP_ECO3_SRAM_CLOCK_CELL TOP_ECO3_SRAM_CLOCK_MOST \
	    TOP_ECO3_DIODE_REACH))

$(TOP_BUILD)/12_5_eco.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TOP_FREE_PORTS)" CLOCK_TREE_BUILT=1 \
  ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) \
  SETUP_MARGIN=$(TOP_ECO3_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO3_HOLD_MARGIN) HOLD_FINE_RANGE=$(TOP_HOLD_FINE_RANGE) \
  HOLD_COARSE_CELLS="$(TOP_HOLD_COARSE_CELLS)" ECO_DESIGN_MARGIN=$(TOP_ECO3_DESIGN_MARGIN) \
  ECO_ANTENNA_RATIO=$(TOP_ECO3_ANTENNA_RATIO) ECO_ANTENNA_BUFFERS="$(TOP_ECO3_ANTENNA_BUFFERS)" \
  ECO_EARLY_CLOCK_REGISTERS="$(TOP_ECO3_EARLY_CLOCK_REGISTERS)" ECO_EARLY_CLOCK_LEVELS=$(TOP_ECO3_EARLY_CLOCK_LEVELS) \
  ECO_EARLY_CLOCK_CELL=$(TOP_ECO3_EARLY_CLOCK_CELL) ECO_DELAY_TILES="$(TOP_ECO3_DELAY_TILES)" \
  ECO_DELAY_TILE_CELL=$(TOP_ECO3_DELAY_TILE_CELL) ECO_REROUTE_ALL=$(TOP_ECO3_REROUTE_ALL) \
  ECO_POST_ROUNDS=$(TOP_ECO3_POST_ROUNDS) ECO_POST_SETUP_MARGIN=$(TOP_ECO3_POST_SETUP_MARGIN) \
  ECO_POST_HOLD_MARGIN=$(TOP_ECO3_POST_HOLD_MARGIN) ECO_POST_DESIGN_MARGIN=$(TOP_ECO3_POST_DESIGN_MARGIN) \
  ECO_LATE_CLOCK_REGISTERS="$(TOP_ECO3_LATE_CLOCK_REGISTERS)" ECO_LATE_CLOCK_STAGES=$(TOP_ECO3_LATE_CLOCK_STAGES) \
  ECO_LATE_CLOCK_CELL=$(TOP_ECO3_LATE_CLOCK_CELL) ECO_EARLY_PIN_LATE=$(TOP_ECO3_EARLY_PIN_LATE) \
  ECO_EARLY_PIN_CELL=$(TOP_ECO3_EARLY_PIN_CELL) ECO_EARLY_PIN_MOST=$(TOP_ECO3_EARLY_PIN_MOST) \
  ECO_RESET_DELAY_REGISTERS="$(TOP_ECO3_RESET_DELAY_REGISTERS)" ECO_RESET_DELAY_PIN=$(TOP_ECO3_RESET_DELAY_PIN) \
  ECO_RESET_DELAY_CELL=$(TOP_ECO3_RESET_DELAY_CELL) ECO_MACRO_OUTPUT_CAP=$(TOP_ECO3_MACRO_OUTPUT_CAP) \
  ECO_MACRO_OUTPUT_CELL=$(TOP_ECO3_MACRO_OUTPUT_CELL) \
  ECO_CAPACITANCE_CELL=$(TOP_ECO3_CAPACITANCE_CELL) \
  ECO_FEEDTHROUGH_CELL=$(TOP_ECO3_FEEDTHROUGH_CELL) ECO_FEEDTHROUGH_ROWS=$(TOP_ECO3_FEEDTHROUGH_ROWS) \
  ECO_LATE_CLOCK_STEP=$(TOP_ECO3_LATE_CLOCK_STEP) ECO_LATE_CLOCK_GUARD=$(TOP_ECO3_LATE_CLOCK_GUARD) \
  ECO_SKEW_PORT_LIMIT=$(TOP_ECO3_SKEW_PORT_LIMIT) ECO_SKEW_PORT_GUARD=$(TOP_ECO3_SKEW_PORT_GUARD) \
  ECO_SKEW_SPREAD_LIMIT=$(TOP_ECO3_SKEW_SPREAD_LIMIT) ECO_SKEW_SPREAD_GUARD=$(TOP_ECO3_SKEW_SPREAD_GUARD) \
  ECO_CLOCK_RESIZE="$(TOP_ECO3_CLOCK_RESIZE)" ECO_GATE_DELAY="$(TOP_ECO3_GATE_DELAY)" \
  ECO_GATE_DELAY_CELL=$(TOP_ECO3_GATE_DELAY_CELL) ECO_SRAM_CLOCK_BELOW=$(TOP_ECO3_SRAM_CLOCK_BELOW) \
  ECO_SRAM_CLOCK_CELL=$(TOP_ECO3_SRAM_CLOCK_CELL) ECO_SRAM_CLOCK_MOST=$(TOP_ECO3_SRAM_CLOCK_MOST) \
  ECO_DIODE_REACH=$(TOP_ECO3_DIODE_REACH) \
  TILE_ANTENNA_VIEW=$(TOP_TILE_ANTENNA_VIEW) TILE_ANTENNA_LIMIT=$(TOP_TILE_ANTENNA_LIMIT) \
  TILE_ANTENNA_FLOOR=$(TOP_TILE_ANTENNA_FLOOR) \
  MACRO_ANTENNA_LEFS="$(TOP_MACRO_ANTENNA_LEFS)" MACRO_ANTENNA_LIMIT="$(TOP_MACRO_ANTENNA_LIMIT)" \
  MACRO_LIBS_SLOW="$(TOP_FINAL_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_FINAL_MACRO_LIBS_FAST)"
$(TOP_BUILD)/12_5_eco.odb: private THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/12_5_eco.odb: $(TOP_BUILD)/12_4_route.odb $(TOP_BUILD)/12_5_eco.md5 $(TOP_FINAL_TILE_LIB_SLOW) \
  $(TOP_FINAL_TILE_LIB_FAST) $(TOP_TILE_ANTENNA_VIEW)
	$(call run_openroad,flow/top/eco_closing.tcl)

# Fill and final database
top-final: $(TOP_BUILD)/final.odb $(call TOP_CORNER_REPORTS,final) $(TOP_ROUTED_IMAGE)

$(TOP_BUILD)/final.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/final.tcl,$(call values,FILL_CELLS))

$(TOP_BUILD)/final.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(TOP_ROUTED_STAGE).odb $(TOP_BUILD)/final.md5
	$(call run_openroad,flow/common/final.tcl)

TOP_FINAL_LIBS_ENV = MACRO_LIBS_SLOW="$(TOP_FINAL_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(TOP_FINAL_MACRO_LIBS_FAST)"
$(eval $(call top_report,final,slow,extract,$$(TOP_FINAL_LIBS_ENV)))
$(eval $(call top_report,final,fast,extract,$$(TOP_FINAL_LIBS_ENV)))

# The routed picture is drawn by KLayout from the final DEF.
$(TOP_ROUTED_IMAGE): $(TOP_BUILD)/final.odb $(ROOT)/flow/common/image.py
	cd $(ROOT) && IMAGE_INPUT=$(TOP_BUILD)/final.def IMAGE_OUTPUT=$@ IMAGE_WIDTH=1400 MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  $(KLAYOUT) -zz -r flow/common/image.py 2>&1 | tee $(TOP_BUILD)/logs/final_image.log

# Hand-off views
# The GDS merges the tile's own GDS and the kit's SRAM layouts into the streamed top.
top-views: $(TOP_BUILD)/$(TOP).gds $(TOP_BUILD)/$(TOP).lef $(TOP_BUILD)/final.v $(TOP_BUILD)/$(TOP).v \
  $(foreach corner,slow typ fast,$(TOP_BUILD)/$(TOP)_$(corner).lib)

# Netlist, parasitics and constraints for hand-off
$(TOP_BUILD)/$(TOP).v: $(TOP_BUILD)/final.odb $(ROOT)/flow/common/handoff.tcl $(ROOT)/$(TOP_FUNC_SDC)
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) CLOCK_TREE_BUILT=1 CORNERS=slow HANDOFF_NETLIST=$@ \
	  HANDOFF_SPEF_DIR=$(TOP_BUILD)/handoff HANDOFF_SDC=$(TOP_BUILD)/$(TOP).sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/handoff.tcl 2>&1 | tee $(TOP_BUILD)/logs/handoff.log

# Timing views of the functional mode, one session a corner
# With several corners loaded, the fast view took the slow corner's delays. The constraints lose their port
# drivers, because write_timing_model would count an input's driving cell into every arc.
$(TOP_BUILD)/view.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(ROOT)/$(TOP_FUNC_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/timing_view.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/top/timing_view.tcl flow/common/extract.tcl flow/common/scale_spef.py,)

$(TOP_BUILD)/$(TOP)_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/timing_view.md5 $(TOP_BUILD)/view.sdc \
  $(TOP_TILE_FINAL_DIR)/stub_tile_%.lib
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) $(TOP_FINAL_LIBS_ENV) MACRO_LIBS_TYP="$(TOP_FINAL_MACRO_LIBS_TYP)" \
	  FLOW_SDC=$(TOP_BUILD)/view.sdc CLOCK_TREE_BUILT=1 CORNERS=$* VIEW_LIB=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/top/timing_view.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/views_$*.log
	@test -s $@ || { echo 'views: no timing view written'; exit 1; }

$(TOP_BUILD)/stream.md5: FORCE
	$(call stamp,flow/common/stream.py,)

$(TOP_BUILD)/$(TOP).gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/stream.md5 $(TOP_TILE_FINAL_DIR)/stub_tile.gds
	@rm -f $@
	cd $(ROOT) && STREAM_INPUT=$(TOP_BUILD)/final.def STREAM_OUTPUT=$@ DESIGN_NAME=$(TOP) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	  MACRO_GDS="$(TOP_MACRO_GDS)" $(KLAYOUT) -zz -r flow/common/stream.py 2>&1 | tee $(TOP_BUILD)/logs/stream.log
	@test -s $@ || { echo 'stream: no GDS written'; exit 1; }

$(TOP_BUILD)/$(TOP).lef $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb $(ROOT)/flow/top/views.tcl
	cd $(ROOT) && STAGE_INPUT=$< VIEW_LEF=$(TOP_BUILD)/$(TOP).lef VIEW_NETLIST=$(TOP_BUILD)/final.v \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/top/views.tcl 2>&1 | tee $(TOP_BUILD)/logs/views.log

# Sign-off of the routed top
# Sign-off reads the tile's final abstract, GDS and Liberty views at every corner, which the top's own
# stages do not all need (they read the early abstract and the slow and fast views).
top-signoff: $(TOP_BUILD)/final.odb $(TOP_BUILD)/$(TOP).gds $(TOP_TILE_FINAL_DIR)/stub_tile.lef \
  $(foreach corner,slow typ fast,$(TOP_TILE_FINAL_DIR)/stub_tile_$(corner).lib) $(TOP_TILE_FINAL_DIR)/stub_tile.gds
	cd $(ROOT) && signoff run signoff/$(TOP).toml --out build/signoff/$(TOP)

# Timing of the hand-off netlist and SPEF, one session for each mode and corner (a report for the
# integration notes; flow/top/handoff_timing.tcl)
top-handoff-timing: $(TOP_BUILD)/$(TOP).v $(foreach corner,slow typ fast,$(TOP_TILE_FINAL_DIR)/stub_tile_$(corner).lib)
	@mkdir -p $(TOP_BUILD)/reports
	cd $(ROOT) && for mode in func shift; do for corner in slow typ fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_BUILD=$(TOP_BUILD) HANDOFF_TILE=$(TOP_TILE_FINAL_DIR) \
	    HANDOFF_CELLS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib sta -no_init -no_splash -exit flow/top/handoff_timing.tcl \
	    > $(TOP_BUILD)/reports/handoff_timing_$${mode}_$$corner.txt 2>&1 || exit 1; \
	  grep "^handoff_timing:\|annotated\|^Error" $(TOP_BUILD)/reports/handoff_timing_$${mode}_$$corner.txt; \
	done; done

# Analysis session
# Runs SCRIPT on a stage of the top, with the top's settings and the tile's final views:
#   make -f flow/Makefile top-script STAGE=final SCRIPT=/path/to/script.tcl
top-script:
	cd $(ROOT) && STAGE_INPUT=$(TOP_BUILD)/$(STAGE).odb $(TOP_LEVEL_ENV) \
	  $(TOP_FINAL_LIBS_ENV) CLOCK_TREE_BUILT=1 CORNERS="$(or $(SCRIPT_CORNERS),slow)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(SCRIPT)
