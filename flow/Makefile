# Stub finder physical flow

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include $(ROOT)/flow/common/settings.mk
include $(ROOT)/flow/tile/settings.mk
-include $(ROOT)/flow/top/top.mk

.PHONY: FORCE tile tile-synth tile-floorplan tile-pins tile-scan tile-pdn tile-place tile-congestion tile-cts \
  tile-global-route tile-route tile-final tile-gds tile-views tile-early-views tile-check tile-early tile-signoff clean-tile \
  tile-picture

# Stage helpers
# A stamp holds the checksum of the scripts and settings that a step reads besides its input, and it is
# rewritten only when that changes, so a file that is touched but not changed redoes nothing.
# Files are named relative to the checkout, so that a build folder stays current when the checkout moves.
values = $(foreach name,$(1),$(name)=$($(name)))

define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@cd $(ROOT) && { md5sum $(patsubst $(ROOT)/%,%,$(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

run_openroad = cd $(ROOT) && STAGE_INPUT=$< STAGE_OUTPUT=$@ $(LEVEL_ENV) $(STAGE_ENV) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(1) 2>&1 | tee $(@D)/logs/$(basename $(notdir $@)).log
run_python = cd $(ROOT) && STAGE_INPUT=$< STAGE_OUTPUT=$@ $(LEVEL_ENV) $(STAGE_ENV) \
  $(OPENROAD) -python -no_init -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(@D)/logs/$(basename $(notdir $@)).log

# Tile level
TILE_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))

$(TILE_BUILD)/%: LEVEL_ENV = DESIGN_NAME=$(TILE) BUILD_DIR=$(TILE_BUILD) REPORT_DIR=$(TILE_BUILD)/reports \
  FLOW_SDC=$(TILE_FUNC_SDC) SIGNAL_LAYERS=$(TILE_MIN_ROUTING_LAYER)-$(TILE_MAX_ROUTING_LAYER) \
  LAYER_ADJUSTMENTS="$(TILE_LAYER_ADJUSTMENTS)" GATE_CLOCK_LATENCY=$(TILE_GATE_LATENCY)

tile: tile-place tile-check

# Synthesis
tile-synth: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/1_synth.md5: FORCE
	$(call stamp,$(TILE_FILES) flow/common/synth.tcl flow/common/abc_delay.script,\
	  $(call values,LIB_SLOW DONT_USE_CELLS CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF TIE_LO_CELL TIE_HI_CELL BUFFER_CELL))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/1_synth.md5
	cd $(ROOT) && $(LEVEL_ENV) SYNTH_FILES="$(TILE_FILES)" SYNTH_NETLIST=$@ ABC_SCRIPT=flow/common/abc_delay.script \
	  $(YOSYS) -c flow/common/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(@D)/reports/synth_stat.txt | sed 's/^ */synth: /'

# Floorplan
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

$(TILE_BUILD)/2_floorplan.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/tile/floorplan.tcl,\
	  $(call values,TILE_WIDTH TILE_UTILIZATION TILE_CORE_MARGIN_X TILE_CORE_MARGIN_Y SITE ROW_HEIGHT \
	    TRACK_LAYERS TRACK_PITCH_X TRACK_PITCH_Y TIE_LO_CELL TIE_HI_CELL TIE_SEPARATION))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/synth.v $(TILE_BUILD)/2_floorplan.md5
	$(call run_openroad,flow/tile/floorplan.tcl)

# Pins
tile-pins: $(TILE_BUILD)/3_pins.odb

$(TILE_BUILD)/3_pins.md5: FORCE
	$(call stamp,flow/tile/pins.py,\
	  $(call values,TILE_WEST_PINS TILE_NORTH_PINS TILE_EDGE_PIN_LAYER TILE_EDGE_PIN_STEP TILE_NORTH_PIN_LAYERS \
	    TILE_NORTH_PIN_STEP TILE_STRAP_LAYER TILE_STRAP_WIDTH TILE_STRAP_SPACING TILE_STRAP_PITCH TILE_STRAP_OFFSET \
	    TILE_WEST_KEEPOUT TILE_EAST_KEEPOUT TILE_EDGE_KEEPOUT_OVERHANG))

$(TILE_BUILD)/3_pins.odb: $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/3_pins.md5
	$(call run_python,flow/tile/pins.py)

# Scan flops
tile-scan: $(TILE_BUILD)/4_scan.odb

$(TILE_BUILD)/4_scan.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/scan_replace.tcl,)

$(TILE_BUILD)/4_scan.odb: $(TILE_BUILD)/3_pins.odb $(TILE_BUILD)/4_scan.md5
	$(call run_openroad,flow/common/scan_replace.tcl)

# Power grid
tile-pdn: $(TILE_BUILD)/5_pdn.odb

$(TILE_BUILD)/5_pdn.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/tile/pdn.tcl,\
	  $(call values,TILE_RAIL_WIDTH TILE_STRAP_LAYER TILE_STRAP_WIDTH TILE_STRAP_SPACING TILE_STRAP_PITCH \
	    TILE_STRAP_OFFSET TILE_SUPPLY_LAYER TILE_SUPPLY_WIDTH TILE_SUPPLY_SPACING TILE_SUPPLY_PITCH TILE_SUPPLY_OFFSET))

$(TILE_BUILD)/5_pdn.odb: $(TILE_BUILD)/4_scan.odb $(TILE_BUILD)/5_pdn.md5
	$(call run_openroad,flow/tile/pdn.tcl)

# Placement
# Global placement, chain stitching, tie sharing and legalization each keep a database, so that a change
# to the chains or ties does not redo global placement.
tile-place: $(TILE_BUILD)/6_place.odb $(TILE_BUILD)/reports/6_place_setup.txt $(TILE_BUILD)/reports/6_place.png

$(TILE_BUILD)/6_1_global_place.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/global_place.tcl $(TILE_FUNC_SDC),\
	  $(call values,TILE_PLACE_DENSITY TILE_PLACE_TIMING_DRIVEN TILE_MIN_ROUTING_LAYER TILE_MAX_ROUTING_LAYER \
	    TILE_LAYER_ADJUSTMENTS TILE_GATE_LATENCY))

$(TILE_BUILD)/6_1_global_place.odb: private STAGE_ENV = PLACE_DENSITY=$(TILE_PLACE_DENSITY) PLACE_TIMING_DRIVEN=$(TILE_PLACE_TIMING_DRIVEN)
$(TILE_BUILD)/6_1_global_place.odb: $(TILE_BUILD)/5_pdn.odb $(TILE_BUILD)/6_1_global_place.md5
	$(call run_openroad,flow/common/global_place.tcl)

$(TILE_BUILD)/6_2_scan_stitch.md5: FORCE
	$(call stamp,flow/common/scan_stitch.py,$(call values,TILE_SCAN_CHAINS TILE_SCAN_BAND_HEIGHT))

$(TILE_BUILD)/6_2_scan_stitch.odb: private STAGE_ENV = SCAN_CHAINS=$(TILE_SCAN_CHAINS) SCAN_BAND_HEIGHT=$(TILE_SCAN_BAND_HEIGHT) \
  SCAN_ENABLE_PORT=scan_en SCAN_IN_PORT='scan_in[{}]' SCAN_OUT_PORT='scan_out[{}]' SCAN_REPORT=$(TILE_BUILD)/reports/scan_chains.txt
$(TILE_BUILD)/6_2_scan_stitch.odb: $(TILE_BUILD)/6_1_global_place.odb $(TILE_BUILD)/6_2_scan_stitch.md5
	$(call run_python,flow/common/scan_stitch.py)

$(TILE_BUILD)/6_3_ties.md5: FORCE
	$(call stamp,flow/common/tie_share.py,$(call values,TIE_HI_CELL TIE_LO_CELL TIE_MAX_FANOUT TIE_MAX_SPAN))

$(TILE_BUILD)/6_3_ties.odb: $(TILE_BUILD)/6_2_scan_stitch.odb $(TILE_BUILD)/6_3_ties.md5
	$(call run_python,flow/common/tie_share.py)

$(TILE_BUILD)/6_place.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/detail_place.tcl $(TILE_FUNC_SDC),\
	  $(call values,TILE_FREE_PORTS TILE_GATE_LATENCY))

$(TILE_BUILD)/6_place.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TILE_FREE_PORTS)"
$(TILE_BUILD)/6_place.odb: $(TILE_BUILD)/6_3_ties.odb $(TILE_BUILD)/6_place.md5
	$(call run_openroad,flow/common/detail_place.tcl)

# Placement reports
# The report session loads the slow corner alone, so that its slack is that corner's.
$(TILE_BUILD)/reports/6_place_setup.txt: $(TILE_BUILD)/6_place.odb $(ROOT)/flow/common/report.tcl $(ROOT)/$(TILE_FUNC_SDC)
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) CORNERS=slow REPORT_STAGE=6_place \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/report.tcl 2>&1 | tee $(TILE_BUILD)/logs/6_place_report.log

$(TILE_BUILD)/reports/6_place.png: $(TILE_BUILD)/6_place.odb $(ROOT)/flow/common/image.py
	cd $(ROOT) && echo "read_db $<; write_def $(TILE_BUILD)/6_place.def" | $(OPENROAD) -no_init -no_splash > /dev/null
	cd $(ROOT) && IMAGE_INPUT=$(TILE_BUILD)/6_place.def IMAGE_OUTPUT=$@ $(KLAYOUT) -zz -r flow/common/image.py

# Congestion outlook
# A global route of the placed tile, for its overflow and wire length, which keeps no database.
tile-congestion: $(TILE_BUILD)/reports/6_place_congestion.rpt

$(TILE_BUILD)/reports/6_place_congestion.rpt: $(TILE_BUILD)/6_place.odb $(ROOT)/flow/common/congestion.tcl
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) CORNERS=slow REPORT_STAGE=6_place \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/congestion.tcl 2>&1 | tee $(TILE_BUILD)/logs/6_place_congestion.log

# Stage reports
# Each report session loads one corner, so that its slack is that corner's alone, and reads the
# functional constraints as sign-off does, with the scan enable held.
define tile_report
$(TILE_BUILD)/reports/$(1)_$(2)_setup.txt: $(TILE_BUILD)/$(1).odb $(ROOT)/flow/common/report.tcl $(ROOT)/$(TILE_FUNC_SDC)
	cd $(ROOT) && STAGE_INPUT=$$< $$(LEVEL_ENV) CLOCK_TREE_BUILT=1 CORNERS=$(2) REPORT_STAGE=$(1)_$(2) \
	  REPORT_PARASITICS=$(3) $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) flow/common/report.tcl 2>&1 \
	  | tee $(TILE_BUILD)/logs/$(1)_$(2)_report.log
endef
TILE_CORNER_REPORTS = $(foreach corner,slow fast,$(TILE_BUILD)/reports/$(1)_$(corner)_setup.txt)

# Clock tree
# The tree is built on the placed tile, and setup and hold are repaired against it at the slow and the fast
# corner together.
tile-cts: $(TILE_BUILD)/7_cts.odb $(call TILE_CORNER_REPORTS,7_cts) $(TILE_BUILD)/reports/7_cts_input_paths.txt

$(TILE_BUILD)/7_cts.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/clock_tree.tcl $(TILE_FUNC_SDC),\
	  $(call values,TILE_FREE_PORTS TILE_CTS_CLUSTER_SIZE TILE_CTS_CLUSTER_DIAMETER TILE_CTS_BUF_DISTANCE \
	    TILE_CTS_BUFFERS TILE_CTS_ROOT_BUFFER TILE_CTS_SETUP_MARGIN TILE_HOLD_MARGIN TILE_HOLD_FINE_RANGE \
	    TILE_HOLD_COARSE_CELLS))

$(TILE_BUILD)/7_cts.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TILE_FREE_PORTS)" \
  CTS_CLUSTER_SIZE=$(TILE_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(TILE_CTS_CLUSTER_DIAMETER) \
  CTS_BUF_DISTANCE=$(TILE_CTS_BUF_DISTANCE) CTS_BUFFERS="$(TILE_CTS_BUFFERS)" CTS_ROOT_BUFFER=$(TILE_CTS_ROOT_BUFFER) \
  SETUP_MARGIN=$(TILE_CTS_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
  HOLD_FINE_RANGE=$(TILE_HOLD_FINE_RANGE) HOLD_COARSE_CELLS="$(TILE_HOLD_COARSE_CELLS)"
$(TILE_BUILD)/7_cts.odb: $(TILE_BUILD)/6_place.odb $(TILE_BUILD)/7_cts.md5
	$(call run_openroad,flow/common/clock_tree.tcl)

$(eval $(call tile_report,7_cts,slow,placement))
$(eval $(call tile_report,7_cts,fast,placement))

# Hold buffers on the neighbour inputs
# The links and the readout bus must reach their first flop through buffers and delay cells alone.
define tile_input_paths
$(TILE_BUILD)/reports/$(1)_input_paths.txt: $(TILE_BUILD)/$(1).odb $(ROOT)/flow/tile/input_paths.tcl
	cd $(ROOT) && STAGE_INPUT=$$< $$(LEVEL_ENV) CLOCK_TREE_BUILT=1 CORNERS=fast REPORT_PARASITICS=$(2) \
	  INPUT_PORTS="$(TILE_NEIGHBOUR_INPUTS)" INPUT_REPORT=$$@ $$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) \
	  flow/tile/input_paths.tcl 2>&1 | tee $(TILE_BUILD)/logs/$(1)_input_paths.log
endef

$(eval $(call tile_input_paths,7_cts,placement))

# Global route
tile-global-route: $(TILE_BUILD)/8_global_route.odb $(call TILE_CORNER_REPORTS,8_global_route)

$(TILE_BUILD)/8_global_route.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/global_route.tcl $(TILE_FUNC_SDC),\
	  $(call values,TILE_FREE_PORTS TILE_MIN_ROUTING_LAYER TILE_MAX_ROUTING_LAYER TILE_LAYER_ADJUSTMENTS \
	    TILE_ROUTE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_HOLD_FINE_RANGE TILE_HOLD_COARSE_CELLS ANTENNA_CELL))

$(TILE_BUILD)/8_global_route.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TILE_FREE_PORTS)" CLOCK_TREE_BUILT=1 \
  SETUP_MARGIN=$(TILE_ROUTE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
  HOLD_FINE_RANGE=$(TILE_HOLD_FINE_RANGE) HOLD_COARSE_CELLS="$(TILE_HOLD_COARSE_CELLS)"
$(TILE_BUILD)/8_global_route.odb: $(TILE_BUILD)/7_cts.odb $(TILE_BUILD)/8_global_route.md5
	$(call run_openroad,flow/common/global_route.tcl)

$(eval $(call tile_report,8_global_route,slow,global_routing))
$(eval $(call tile_report,8_global_route,fast,global_routing))

# Detailed route
tile-route: $(TILE_BUILD)/9_route.odb

$(TILE_BUILD)/9_route.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/detail_route.tcl,\
	  $(call values,TILE_ROUTE_ITERATIONS TILE_ROUTE_THREADS TILE_ANTENNA_ROUNDS ANTENNA_CELL))

$(TILE_BUILD)/9_route.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) \
  ANTENNA_ROUNDS=$(TILE_ANTENNA_ROUNDS)
$(TILE_BUILD)/9_route.odb: private THREADS = $(TILE_ROUTE_THREADS)
$(TILE_BUILD)/9_route.odb: $(TILE_BUILD)/8_global_route.odb $(TILE_BUILD)/9_route.md5
	$(call run_openroad,flow/common/detail_route.tcl)

# Timing ECO on the routed tile
# Extraction read hold misses on neighbour inputs that the estimated wires had met, and a setup miss on the
# readout bus behind a port buffer that drives the bus across the tile. The ECO resizes and adds delay
# cells on the routed database and routes only their nets again.
$(TILE_BUILD)/9_1_eco.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/tile/eco_timing.tcl flow/common/eco_timing.tcl flow/common/extract.tcl \
	  flow/common/scale_spef.py,$(call values,RCX_CAP_SCALE TILE_ECO_SETUP_MARGIN TILE_ECO_HOLD_MARGIN TILE_HOLD_FINE_RANGE TILE_HOLD_COARSE_CELLS \
	    TILE_ECO_SETUP_FLOOR TILE_ECO_HOLD_CELL TILE_ECO_SLEW_MARGIN TILE_ECO_PORT_SLEW TILE_ECO_PORT_BUFFER))

$(TILE_BUILD)/9_1_eco.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TILE_FREE_PORTS)" CLOCK_TREE_BUILT=1 \
  SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) HOLD_FINE_RANGE=$(TILE_HOLD_FINE_RANGE) \
  ECO_SETUP_FLOOR=$(TILE_ECO_SETUP_FLOOR) ECO_HOLD_CELL=$(TILE_ECO_HOLD_CELL) ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) \
  HOLD_COARSE_CELLS="$(TILE_HOLD_COARSE_CELLS)" ECO_PORT_SLEW=$(TILE_ECO_PORT_SLEW) ECO_PORT_BUFFER=$(TILE_ECO_PORT_BUFFER)
$(TILE_BUILD)/9_1_eco.odb: $(TILE_BUILD)/9_route.odb $(TILE_BUILD)/9_1_eco.md5
	$(call run_openroad,flow/tile/eco_timing.tcl)

# Detailed route of the ECO
$(TILE_BUILD)/9_2_route.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) \
  ANTENNA_ROUNDS=$(TILE_ANTENNA_ROUNDS)
$(TILE_BUILD)/9_2_route.odb: private THREADS = $(TILE_ROUTE_THREADS)
$(TILE_BUILD)/9_2_route.odb: $(TILE_BUILD)/9_1_eco.odb $(TILE_BUILD)/9_route.md5
	$(call run_openroad,flow/common/detail_route.tcl)

# Second timing ECO on the routed tile
# The first ECO's full route moves slack on long nets by up to 0.3 ns, so a second round repairs what that
# route left, with its own hold margin. A round that routes only the touched nets was tried and dropped:
# the detailed router refused the port nets' wires as read back (DRT-1010), and with those taken off it
# read 342,000 violations in the kept wiring after one iteration.
$(TILE_BUILD)/9_3_eco.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/tile/eco_timing.tcl flow/common/eco_timing.tcl flow/common/extract.tcl \
	  flow/common/scale_spef.py,$(call values,RCX_CAP_SCALE TILE_ECO_SETUP_MARGIN TILE_ECO2_HOLD_MARGIN TILE_HOLD_FINE_RANGE \
	    TILE_HOLD_COARSE_CELLS TILE_ECO_SETUP_FLOOR TILE_ECO_HOLD_CELL TILE_ECO2_SLEW_MARGIN TILE_ECO_PORT_SLEW TILE_ECO_PORT_BUFFER))

$(TILE_BUILD)/9_3_eco.odb: private STAGE_ENV = FLOW_FREE_PORTS="$(TILE_FREE_PORTS)" CLOCK_TREE_BUILT=1 \
  SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TILE_ECO2_HOLD_MARGIN) HOLD_FINE_RANGE=$(TILE_HOLD_FINE_RANGE) \
  ECO_SETUP_FLOOR=$(TILE_ECO_SETUP_FLOOR) ECO_HOLD_CELL=$(TILE_ECO_HOLD_CELL) ECO_SLEW_MARGIN=$(TILE_ECO2_SLEW_MARGIN) \
  HOLD_COARSE_CELLS="$(TILE_HOLD_COARSE_CELLS)" ECO_PORT_SLEW=$(TILE_ECO_PORT_SLEW) ECO_PORT_BUFFER=$(TILE_ECO_PORT_BUFFER) \
  ECO_ROUTE_REPAIR=1
$(TILE_BUILD)/9_3_eco.odb: $(TILE_BUILD)/9_2_route.odb $(TILE_BUILD)/9_3_eco.md5
	$(call run_openroad,flow/tile/eco_timing.tcl)

$(TILE_BUILD)/9_4_route.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1 ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) \
  ANTENNA_ROUNDS=$(TILE_ANTENNA_ROUNDS)
$(TILE_BUILD)/9_4_route.odb: private THREADS = $(TILE_ROUTE_THREADS)
$(TILE_BUILD)/9_4_route.odb: $(TILE_BUILD)/9_3_eco.odb $(TILE_BUILD)/9_route.md5
	$(call run_openroad,flow/common/detail_route.tcl)

# Fill and final database
tile-final: $(TILE_BUILD)/10_final.odb $(call TILE_CORNER_REPORTS,10_final) $(TILE_BUILD)/reports/10_final_input_paths.txt \
  $(TILE_BUILD)/reports/10_final.png

$(TILE_BUILD)/10_final.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/common/final.tcl,$(call values,FILL_CELLS))

$(TILE_BUILD)/10_final.odb: private STAGE_ENV = CLOCK_TREE_BUILT=1
$(TILE_BUILD)/10_final.odb: $(TILE_BUILD)/$(TILE_ROUTED_STAGE).odb $(TILE_BUILD)/10_final.md5
	$(call run_openroad,flow/common/final.tcl)

$(eval $(call tile_report,10_final,slow,extract))
$(eval $(call tile_report,10_final,fast,extract))
$(eval $(call tile_input_paths,10_final,extract))

$(TILE_BUILD)/reports/10_final.png: $(TILE_BUILD)/10_final.odb $(ROOT)/flow/common/image.py
	cd $(ROOT) && IMAGE_INPUT=$(TILE_BUILD)/10_final.def IMAGE_OUTPUT=$@ $(KLAYOUT) -zz -r flow/common/image.py

# The routed picture committed in runs/ is the report's picture, shrunk to 500 pixels wide in 32 colours.
tile-picture: $(ROOT)/runs/$(TILE)_routed.png

$(ROOT)/runs/$(TILE)_routed.png: $(TILE_BUILD)/reports/10_final.png
	convert $< -resize 500x -colors 32 PNG8:$@

# GDS
tile-gds: $(TILE_BUILD)/$(TILE).gds

$(TILE_BUILD)/stream.md5: FORCE
	$(call stamp,flow/common/stream.py,)

$(TILE_BUILD)/$(TILE).gds: $(TILE_BUILD)/10_final.odb $(TILE_BUILD)/stream.md5
	@rm -f $@
	cd $(ROOT) && STREAM_INPUT=$(TILE_BUILD)/10_final.def STREAM_OUTPUT=$@ DESIGN_NAME=$(TILE) \
	  $(KLAYOUT) -zz -r flow/common/stream.py 2>&1 | tee $(TILE_BUILD)/logs/stream.log
	@test -s $@ || { echo 'stream: no GDS written'; exit 1; }

# Views for the top
# Each corner's Liberty view is written in a session that loads that corner alone, because with several
# loaded every view takes the slow corner's clock to output. The views come from the final database with
# extracted wires, through constraints without port drivers.
TILE_VIEW_STAGE ?= 10_final
TILE_VIEWS := $(TILE_BUILD)/$(TILE).lef $(TILE_BUILD)/$(TILE)_slow.lib $(TILE_BUILD)/$(TILE)_typ.lib $(TILE_BUILD)/$(TILE)_fast.lib \
  $(TILE_BUILD)/$(TILE)_antenna.txt

tile-views: $(TILE_VIEWS) $(TILE_BUILD)/$(TILE).v

# Netlist, parasitics and constraints for hand-off
$(TILE_BUILD)/$(TILE).v: $(TILE_BUILD)/10_final.odb $(ROOT)/flow/common/handoff.tcl $(ROOT)/$(TILE_FUNC_SDC)
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) CLOCK_TREE_BUILT=1 CORNERS=slow HANDOFF_NETLIST=$@ \
	  HANDOFF_SPEF_DIR=$(TILE_BUILD)/handoff HANDOFF_SDC=$(TILE_BUILD)/$(TILE).sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/handoff.tcl 2>&1 | tee $(TILE_BUILD)/logs/handoff.log

# The view constraints and the stamp of the view scripts keep their dates while their content stays, so
# that a new checkout does not redo the views and every step that reads them.
$(TILE_BUILD)/view.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $(ROOT)/$(TILE_FUNC_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_BUILD)/views.md5: FORCE
	$(call stamp,flow/common/open.tcl flow/tile/views.tcl flow/common/extract.tcl flow/common/scale_spef.py,)

$(TILE_BUILD)/$(TILE)_%.lib: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(TILE_BUILD)/views.md5 $(TILE_BUILD)/view.sdc
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) FLOW_SDC=$(TILE_BUILD)/view.sdc CLOCK_TREE_BUILT=1 CORNERS=$* VIEW_LIB=$@ \
	  VIEW_PARASITICS=extract $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/tile/views.tcl 2>&1 \
	  | tee $(TILE_BUILD)/logs/views_$*.log

$(TILE_BUILD)/$(TILE).lef: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(TILE_BUILD)/views.md5
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) CLOCK_TREE_BUILT=1 CORNERS=slow VIEW_LEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/tile/views.tcl 2>&1 | tee $(TILE_BUILD)/logs/views_lef.log

# Antenna view: the gate, diffusion and wire areas behind each signal pin, which the tile's abstract
# lacks (flow/tile/antenna_view.py); the top's closing ECO reads it.
$(TILE_BUILD)/antenna_view.md5: FORCE
	$(call stamp,flow/tile/antenna_view.py,)

$(TILE_BUILD)/$(TILE)_antenna.txt: $(TILE_BUILD)/10_final.odb $(TILE_BUILD)/antenna_view.md5
	cd $(ROOT) && $(PYTHON) flow/tile/antenna_view.py $(TILE_BUILD)/10_final.def $(SC_LEF) $(TECH_LEF) $@.new
	mv $@.new $@

# Early views for the top
# The same views from the tile's global route, with estimated wires, on which the top is placed, clocked
# and routed while the tile is in detailed routing.
TILE_EARLY := $(TILE_BUILD)/early
TILE_EARLY_VIEWS := $(TILE_EARLY)/$(TILE).lef $(TILE_EARLY)/$(TILE)_slow.lib $(TILE_EARLY)/$(TILE)_typ.lib \
  $(TILE_EARLY)/$(TILE)_fast.lib

tile-early-views: $(TILE_EARLY_VIEWS)

$(TILE_EARLY)/$(TILE)_%.lib: $(TILE_BUILD)/8_global_route.odb $(TILE_BUILD)/views.md5 $(TILE_BUILD)/view.sdc
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) FLOW_SDC=$(TILE_BUILD)/view.sdc CLOCK_TREE_BUILT=1 CORNERS=$* VIEW_LIB=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/tile/views.tcl 2>&1 | tee $(@D)/views_$*.log

$(TILE_EARLY)/$(TILE).lef: $(TILE_BUILD)/8_global_route.odb $(TILE_BUILD)/views.md5
	@mkdir -p $(@D)
	cd $(ROOT) && STAGE_INPUT=$< $(LEVEL_ENV) CLOCK_TREE_BUILT=1 CORNERS=slow VIEW_LEF=$@ \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/tile/views.tcl 2>&1 | tee $(@D)/views_lef.log

# Checks
tile-check: $(TILE_BUILD)/6_place.odb
	cd $(ROOT) && $(OPENROAD) -python -no_init -no_splash flow/check_floorplan.py $< flow/tile/settings.mk

tile-early: $(TILE_BUILD)/6_place.odb
	cd $(ROOT) && signoff run signoff/$(TILE).toml --early $<

# Sign-off of the routed tile
tile-signoff: $(TILE_BUILD)/10_final.odb $(TILE_BUILD)/$(TILE).gds
	cd $(ROOT) && signoff run signoff/$(TILE).toml --out build/signoff/$(TILE)

clean-tile:
	rm -rf $(TILE_BUILD)
