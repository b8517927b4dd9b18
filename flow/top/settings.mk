# Top flow settings

TOP := stub_finder
TOP_BUILD ?= $(ROOT)/build/$(TOP)
TOP_DESIGN := $(ROOT)/design.json
TOP_FUNC_SDC := constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc
TOP_IMAGE ?= $(ROOT)/runs/$(TOP)_placed.png
TOP_DESIGN_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN) 2>/dev/null)
TOP_FILES ?= $(foreach file,$(TOP_DESIGN_FILES),$(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/$(file))))
export TOP_BUILD

# Tile views
# The tile is a macro here, read from its abstract and from its Liberty view of each corner. The top is
# built on the views of the tile's global route (tile-early-views), so that it need not wait for the tile's
# detailed route; its GDS takes the tile's final layout, and sign-off times it with the final views.
TOP_TILE_DIR ?= $(ROOT)/build/stub_tile/early
TOP_TILE_FINAL_DIR ?= $(ROOT)/build/stub_tile
TOP_TILE_LEF := $(TOP_TILE_DIR)/stub_tile.lef
TOP_TILE_LIB_SLOW := $(TOP_TILE_DIR)/stub_tile_slow.lib
TOP_TILE_LIB_FAST := $(TOP_TILE_DIR)/stub_tile_fast.lib

# SRAM views
# Both SRAMs come from the kit's own folder. The platform's Liberty of the 256x48 SRAM gives its
# outputs a max_capacitance of 6.4e-14 pF (a value in farads), which stops repair_design.
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TOP_LANE_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
export TOP_STUB_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_MACRO_LEFS := $(SRAM_KIT)/lef/$(TOP_LANE_SRAM).lef $(SRAM_KIT)/lef/$(TOP_STUB_SRAM).lef $(TOP_TILE_LEF)
TOP_MACRO_LIBS_SLOW := $(SRAM_KIT)/lib/$(TOP_LANE_SRAM)_slow_1p08V_125C.lib \
  $(SRAM_KIT)/lib/$(TOP_STUB_SRAM)_slow_1p08V_125C.lib $(TOP_TILE_LIB_SLOW)
TOP_MACRO_LIBS_FAST := $(SRAM_KIT)/lib/$(TOP_LANE_SRAM)_fast_1p32V_m55C.lib \
  $(SRAM_KIT)/lib/$(TOP_STUB_SRAM)_fast_1p32V_m55C.lib $(TOP_TILE_LIB_FAST)
# The timing ECO and the reports after it time the tiles with their final views, as sign-off does.
TOP_FINAL_TILE_LIB_SLOW := $(TOP_TILE_FINAL_DIR)/stub_tile_slow.lib
TOP_FINAL_TILE_LIB_FAST := $(TOP_TILE_FINAL_DIR)/stub_tile_fast.lib
TOP_FINAL_MACRO_LIBS_SLOW := $(filter-out $(TOP_TILE_LIB_SLOW),$(TOP_MACRO_LIBS_SLOW)) $(TOP_FINAL_TILE_LIB_SLOW)
TOP_FINAL_MACRO_LIBS_FAST := $(filter-out $(TOP_TILE_LIB_FAST),$(TOP_MACRO_LIBS_FAST)) $(TOP_FINAL_TILE_LIB_FAST)
# The typical corner serves only the top's own timing view.
TOP_FINAL_MACRO_LIBS_TYP := $(SRAM_KIT)/lib/$(TOP_LANE_SRAM)_typ_1p20V_25C.lib \
  $(SRAM_KIT)/lib/$(TOP_STUB_SRAM)_typ_1p20V_25C.lib $(TOP_TILE_FINAL_DIR)/stub_tile_typ.lib

# Synthesis
TOP_SYNTH_BLACKBOXES := stub_tile
TOP_SYNTH_MACRO_LIBS := $(SRAM_KIT)/lib/$(TOP_LANE_SRAM)_slow_1p08V_125C.lib $(SRAM_KIT)/lib/$(TOP_STUB_SRAM)_slow_1p08V_125C.lib

# Floorplan
# The lower channel also holds the scheduler, merger, decoder and lane receivers, so it is the taller.
export TOP_LOWER_CHANNEL_ROWS := 36
export TOP_UPPER_CHANNEL_ROWS := 26
export TOP_TILE_CHANNEL := 20.16
export TOP_ROW_END_STRIP := 20.16
# The column gaps of 160 um carry the nets between the two logic channels, about 850 of them, which
# overflowed Metal2 and Metal4 through gaps of 80 um. The SRAM array is then wider than the tile row.
export TOP_COLUMN_PITCH := 862.83
export TOP_SIDE_HALO := 80.0
export TOP_CORE_MARGIN_X := 23.04
export TOP_CORE_MARGIN_Y := 22.68

# Pins
export TOP_EDGE_PIN_LAYER := Metal3
export TOP_NORTH_PIN_LAYER := Metal2
export TOP_NORTH_PIN_STEP := 2
export TOP_STUB_PIN_STEP := 2

# Scan
# Chains 0 to 7 run through the tiles, so the top's own flops form chains 8 to 11.
TOP_SCAN_CHAINS := 4
TOP_SCAN_FIRST_CHAIN := 8
TOP_SCAN_BAND_HEIGHT := 30.24

# Power grid
export TOP_RING_WIDTH := 5.0
export TOP_RING_SPACING := 5.0
export TOP_RING_OFFSET := 5.0
export TOP_STRAP_PITCH := 50.4
export TOP_STRAP_OFFSET := 12.6
export TOP_TM1_WIDTH := 4.0
export TOP_TM2_WIDTH := 5.0
export TOP_SRAM_STRAP_WIDTH := 2.0
export TOP_SRAM_STRAP_PITCH := 15.12
export TOP_SRAM_STRAP_OFFSET := 4.0
# Rows end this far (um) from each SRAM's outline, so that no standard-cell n-well comes within the 1.8 um
# of p-well that NW.b1 asks between n-wells of different nets; a cell's n-well reaches about 0.4 um
# beyond its row.
export TOP_SRAM_ROW_HALO := 2.5

# Placement
TOP_PLACE_DENSITY := 0.60
TOP_PLACE_TIMING_DRIVEN := 1
# Nets with pins in both channels get a buffer at the mouth of a column gap (flow/top/feedthroughs.tcl),
# in up to this many rows on each side of the lower SRAM row.
export TOP_FEEDTHROUGH_CELL := sg13g2_buf_4
export TOP_FEEDTHROUGH_ROWS := 6
# Global placement keeps the cell density at the west ends of both logic channels, where the lane inputs
# enter, at most this high (percent, under its own target density), within this distance (um) of the core's
# west edge, so that the hold cells and repair buffers of the later stages find room on their own side of
# the lower SRAM row (flow/top/global_place.tcl).
export TOP_WEST_ZONE_WIDTH := 400
export TOP_WEST_ZONE_DENSITY := 70
# Each readout port gets this buffer beside its tile pin (flow/top/port_buffers.tcl).
TOP_PORT_BUFFER_CELL := sg13g2_buf_2
# The tree reaches each clock gate before the flops behind it, by the gate's own delay and its subtree.
# Placement and its repair time the gates that much early, with the tile's figure for the same gate cell.
export TOP_GATE_LATENCY := -0.60
# Repair runs with the test controls free of their case analysis, so that their nets are buffered.
TOP_FREE_PORTS := scan_en test_mode

# Routing
export TOP_MIN_ROUTING_LAYER := Metal2
export TOP_MAX_ROUTING_LAYER := Metal5
# Metal3 and Metal5 keep more tracks than the tile's settings, because the clock tree, the hold cells
# and the repairs raised the routed demand by a quarter. With 0.50 and 0.10 the routed tree ended with 124
# overflows, most on Metal5 over the SRAM rows and at the west end of the lower channel.
TOP_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.05

# Clock tree
# Leaves stop at six sinks, so that a leaf can also take the two clock pins of one SRAM within the
# kit's fanout limit of 8.
export TOP_CTS_CLUSTER_SIZE := 6
export TOP_CTS_CLUSTER_DIAMETER := 60
# Tree buffers stand up to 300 um apart. At 100 um the tree over the 4.25 mm die was 19 to 20 levels deep,
# with 4.45 ns of insertion delay at the slow corner, of which the 5% OCV takes 0.22 ns on each side of
# every path that divides early.
export TOP_CTS_BUF_DISTANCE := 300
export TOP_CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export TOP_CTS_ROOT_BUFFER := sg13g2_buf_16
export TOP_CTS_SETUP_MARGIN := 0.3
# After the tree, gated branches and tiles that arrive early against the median of the ungated
# registers get a chain of these buffers ahead of their clock pin (flow/top/clock_balance.tcl), one for
# each CLOCK_BALANCE_STEP (ns) of the difference, where it exceeds the tolerance. The derate is the
# SDC's late derate, which the arrivals carry and the tile's Liberty insertion delay does not.
TOP_CLOCK_BALANCE_CELL := sg13g2_buf_2
TOP_CLOCK_BALANCE_TOLERANCE := 0.08
TOP_CLOCK_BALANCE_STEP := 0.10
TOP_CLOCK_BALANCE_DERATE := 1.05
export TOP_HOLD_MARGIN := 0.03
export TOP_HOLD_FINE_RANGE := 0.25
export TOP_HOLD_COARSE_CELLS := sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Detailed route
export TOP_ROUTE_SETUP_MARGIN := 0.05
export TOP_ROUTE_ITERATIONS := 64
# Detailed routing is the longest step. The top's routes start after the tile's flow has ended, so they
# run on twelve threads, pinned like the four of every other step; three cores stay free for sign-off.
export TOP_ROUTE_THREADS := 12
export TOP_ANTENNA_ROUNDS := 2
# The route after the ECO repairs antennas in three rounds: two left one lane input over the ratio (248
# against 200) in the first routed top.
export TOP_ECO_ANTENNA_ROUNDS := 3

# Timing ECO
# The routed database that fill starts from: 12_route, 12_2_route behind the timing ECO, 12_4_route
# behind the second ECO, or 12_5_eco behind the closing ECO. Run O's second ECO took the final setup from
# -0.774 to -0.612 ns (TNS -30.2 to -12.6) and hold from -0.086 to -0.007 ns at the slow corner.
TOP_ROUTED_STAGE := 12_5_eco
export TOP_ECO_SETUP_MARGIN := 0.20
# In run L, with a margin of 0.10 ns, the ECO added 2,026 delay cells for the -0.288 ns (TNS -24.8) that
# it read, legalization moved cells 74,854 um, and the new global route ended with 2,032 overflows around
# the SRAMs (GRT-0116), so that run made no hold repair after the tree. With the feedthrough buffers the
# global route before the ECO used 29.9% of the resources, and the ECO repairs hold to this margin again.
export TOP_ECO_HOLD_MARGIN := 0.03
# A hold miss that repair_hold leaves gets a delay cell where setup keeps this slack,
# which covers the cell's delay at the slow corner (about 0.25 ns) and the setup margin.
export TOP_ECO_SETUP_FLOOR := 0.50
export TOP_ECO_HOLD_CELL := sg13g2_dlygate4sd1_1
# A clock leaf buffer whose farthest sink lies further than this (um) is moved to its sinks.
export TOP_ECO_CLOCK_LEAF_REACH := 250
# Both ECOs repair slew and capacitance to this share (%) under each limit, for the longer nets of the
# new route.
TOP_ECO_DESIGN_MARGIN := 25
# The second ECO (12_3_eco) repairs slew to this transition (ns) first.
TOP_ECO2_MAX_TRANSITION := 1.0
# The second ECO repairs hold to a wider margin than the first: run O's, at 0.03 ns, left -0.011 ns at the
# slow corner and -0.023 ns at the fast corner once routed again.
TOP_ECO2_HOLD_MARGIN := 0.06

# Closing ECO (12_5_eco, flow/top/eco_closing.tcl)
# It routes the whole design again, as the earlier ECOs do, and repairs to their margins.
TOP_ECO3_SETUP_MARGIN := 0.20
TOP_ECO3_HOLD_MARGIN := 0.06
TOP_ECO3_DESIGN_MARGIN := 25
# A pin over the antenna ratio gets a buffer input of one of these sizes that brings it under this ratio.
TOP_ECO3_ANTENNA_RATIO := 170
TOP_ECO3_ANTENNA_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The tile's antenna view (flow/tile/antenna_view.py) gives the closing ECO's checker the gate and
# diffusion areas behind the tile's pins (flow/top/tile_antenna.tcl). An input without a diode inside the
# tile gets its gate area times (limit - internal ratio) / limit, at least the floor: the limit is the
# kit's cumulative area ratio (ANTENNACUMAREARATIO 200 in the technology LEF).
TOP_TILE_ANTENNA_VIEW := $(TOP_TILE_FINAL_DIR)/stub_tile_antenna.txt
TOP_TILE_ANTENNA_LIMIT := 200
TOP_TILE_ANTENNA_FLOOR := 0.1
# The SRAMs' LEFs give each input the cumulative ratio of the SRAM's own wiring (ANTENNAMAXAREACAR),
# which check_antennas does not add to the wire outside (flow/top/macro_antenna.tcl). With a limit set,
# the closing ECO mends an SRAM input whose two ratios together exceed it. Run AD set 190 (10 under the
# kit's 200, for the difference between that sum and a stricter copy of the kit's deck on run AC's GDS:
# 229.16 against 229.50, 201.88 against 202.22): the probe's worst fell from 229.5 to 216.9, sign-off
# passed as before, but the clock spread over the hierarchy rose to 0.610 ns against the limit of 0.6
# (runs/stub_finder_route.rst, 'Run AD'). The limit is therefore left empty, which turns the step off.
TOP_MACRO_ANTENNA_LEFS := $(SRAM_KIT)/lef/$(TOP_LANE_SRAM).lef $(SRAM_KIT)/lef/$(TOP_STUB_SRAM).lef
TOP_MACRO_ANTENNA_LIMIT :=
# Feeder 0's configuration address registers (the name's beginning) get their own clock buffer on the
# net of the tree buffer two levels above their leaf buffer (see the script for run Q's figures).
TOP_ECO3_EARLY_CLOCK_REGISTERS := u_control.g_feeder[0].u_feeder.cfg_address[
TOP_ECO3_EARLY_CLOCK_LEVELS := 2
TOP_ECO3_EARLY_CLOCK_CELL := sg13g2_buf_8
# The tiles listed here get one buffer ahead of their clock pins, which then read 0.09 ns later. Tiles 2
# and 3 arrive 0.05 ns before tile 0 (2.13 against 2.18 ns, late, slow corner), and their clock gates sit
# 0.02 ns past the skew limit from rst_n in the shift mode (run Q). With the two buffers in, run Q's
# worst setup and TNS at the slow corner stayed at -0.436 and -1.191 ns (a session of its own on Q's
# sign-off parasitics).
# Run U, with tiles 2 and 3 so delayed, read -0.610 and -0.622 ns on the same paths into tiles 0 and 1
# (flat clock skew, shift mode, slow corner), where the clock pins of tiles 0 and 1 were now the early
# ones; the four tiles' registers arrived within 3.656 to 4.089 ns. All four tiles therefore get the
# buffer: the mean arrival over all registers, which the port-launched paths count from, moves by about
# 0.74 of the tiles' delay, so that each tile's gates gain about 0.25 of it. Flat timing of run U had
# 0.128 ns of hold at the fast corner and 0.177 ns of setup at the slow corner at least on the paths into
# and out of tiles 0 and 1.
TOP_ECO3_DELAY_TILES := u_tile0 u_tile1 u_tile2 u_tile3
TOP_ECO3_DELAY_TILE_CELL := sg13g2_buf_2
# Registers (names' beginnings, one register each) whose clock gets a chain of up to this many buffers,
# as useful skew for their long paths from the lane inputs (see the script for run U's figures). A chain
# stops before its register's clock passes the clock skew window (below) less the guard (ns), judged with
# the last buffer's delay, and the first buffer's taken as the step (ns, about that of run U at the slow
# corner). With four at every register and no stop, run AH's start_number[1] arrived 0.511 ns after
# sign-off's mean over the port registers (at most 0.5). Their setup from the lane inputs had 1.095, 1.094
# and 0.350 ns to spare in run AH (start_number[0], [1], [3]), with about 0.1 ns for each buffer.
TOP_ECO3_LATE_CLOCK_REGISTERS := start_number[0] start_number[1] start_number[3]
TOP_ECO3_LATE_CLOCK_STAGES := 4
TOP_ECO3_LATE_CLOCK_CELL := sg13g2_buf_2
# Run AI (commit 1901d27), with a guard of 0.10 ns and the chains put in before the early-pin buffers,
# stopped each chain at one buffer, against a bound of 4.007 ns at the slow corner that the earliest clock
# pin then set (3.507 ns). The project's flat timing then read -0.087 ns at the slow corner from
# lane_outer_data[28] into start_number[3]; flat timing counts the port budgets from a register at the
# mean over the tiles' registers too, later than the mean over the top's. Run AI's routed clock pins lay
# within 0.031 ns of the stage's estimates on new nets without wires (earliest 3.603 against 3.628 ns,
# latest 4.099 against 4.068 ns, slow corner).
TOP_ECO3_LATE_CLOCK_STEP := 0.12
TOP_ECO3_LATE_CLOCK_GUARD := 0.05
# The top's register clock pins whose late arrival at the slow corner lies under this (ns, on the
# stage's input, both corners loaded) get one buffer on their leaf net. On run U's input, 3.70 ns took 65
# pins, among them all 25 that run U's flat clock skew measured under 3.56 ns (mean of early and late
# arrival); 3.74 ns would take 281. More than TOP_ECO3_EARLY_PIN_MOST pins stop the stage.
TOP_ECO3_EARLY_PIN_LATE := 3.70
# Run X gave these pins an sg13g2_buf_2, and sign-off's clock slew check failed at the typical corner on 12
# pins behind three of them, each driving 6 registers (171.78 ps against 150). With sg13g2_buf_4 in their
# place, in a session on run X's final database and sign-off parasitics, the worst slew at the top's
# register clock pins at the slow corner fell from 0.285 to 0.198 ns, and the earliest clock pin stayed
# where it was (3.559 ns, a register without such a buffer).
TOP_ECO3_EARLY_PIN_CELL := sg13g2_buf_4
TOP_ECO3_EARLY_PIN_MOST := 120
# The reset synchronizer's reset pins get a delay cell for removal in the shift mode (see the script).
TOP_ECO3_RESET_DELAY_REGISTERS := u_reset_sync.
TOP_ECO3_RESET_DELAY_PIN := RESET_B
TOP_ECO3_RESET_DELAY_CELL := sg13g2_dlygate4sd1_1
# SRAM outputs whose nets read over this capacitance (pF, slow corner; the SRAM's limit is 0.064 pF) get a
# buffer beside the pin, before the route and in each round on it.
TOP_ECO3_MACRO_OUTPUT_CAP := 0.048
TOP_ECO3_MACRO_OUTPUT_CELL := sg13g2_buf_4
# In the rounds, a driver left over its capacitance limit gets a buffer of this cell beside it.
TOP_ECO3_CAPACITANCE_CELL := sg13g2_buf_4
# Nets that cross the lower SRAM row without a feedthrough get one of this cell at a free slot at a gap's
# mouth, among this many rows nearest the SRAM row on each side (flow/top/eco_feedthroughs.tcl); empty
# turns the step off. Run AE's route after the second ECO had 186 such nets, among them the two worst
# paths. On it, the step found no free slot at the west end of the row and sent those nets to the next
# gap, and the stage's global route overflowed (run AF, runs/stub_finder_route.rst), so it is off.
TOP_ECO3_FEEDTHROUGH_CELL :=
TOP_ECO3_FEEDTHROUGH_ROWS := 20
# 1 routes the whole design again after the edits; 0 routes only the changed nets, which does not serve
# with this tool version (see the script).
TOP_ECO3_REROUTE_ALL := 1
# After its route, the stage repairs and routes again in the same session while the extracted route
# misses a target, up to this many rounds, with these margins (ns, and % under the slew and capacitance
# limits).
TOP_ECO3_POST_ROUNDS := 3
TOP_ECO3_POST_SETUP_MARGIN := 0.05
TOP_ECO3_POST_HOLD_MARGIN := 0.04
TOP_ECO3_POST_DESIGN_MARGIN := 10
# The clock skew window (ns): sign-off's clocks check holds every register on a port path within the port
# limit of the mean over the port registers, and the specification holds the spread over all clock pins
# of the hierarchy to the spread limit. The stage stops when a clock pin of the top, on its final route,
# lies further than the port limit less its guard from the mean over the top's clock pins, or when these
# spread further than the spread limit less its guard, at either corner. The guards leave room for the
# tiles' registers, which the stage does not see inside their abstracts: in run AH they arrived at 3.762
# to 4.164 ns (slow corner, the project's flat clock skew check).
TOP_ECO3_SKEW_PORT_LIMIT := 0.5
TOP_ECO3_SKEW_PORT_GUARD := 0.03
TOP_ECO3_SKEW_SPREAD_LIMIT := 0.6
TOP_ECO3_SKEW_SPREAD_GUARD := 0.02
# Figures below are those of run AH's routed top (commit 4831160), slow corner, mean of early and late
# arrival, from the project's flat clock skew check and from sessions of the top on its sign-off
# parasitics, where the top's clock pins spread from 3.072 to 4.282 ns.
# Clock buffers and the sizes that they get. clkbuf_3_3_1_clk_regs (sg13g2_buf_8) drove 0.276 pF at a
# slew of 0.218 ns, and clkbuf_5_12_0_clk_regs below it took 0.391 ns; behind them the 44 clock pins under
# clkbuf_6_25__f_clk_regs arrived at 4.212 to 4.282 ns, u_outer_ram1 and six registers of writer 5 the
# latest, on clkbuf_leaf_81_clk_regs (0.353 ns, ten loads). With the three at sg13g2_buf_16 those pins
# read 4.077 to 4.107 ns, none under 3.69 ns in the 317 that clkbuf_3_3_0_clk_regs clocks (a session on
# run AH's final database). The two buffers of the clock balance ahead of tile 3's clock pin go down to
# sg13g2_buf_1: tile 3's clock pin arrived 0.06 ns before tile 0's (2.208 against 2.268 ns), and the flat
# clock skew check read -0.604 ns in the shift mode from the reset port into tile 3's clock gates; with
# them, tile 3's clock read 2.231 ns.
TOP_ECO3_CLOCK_RESIZE := clkbuf_3_3_1_clk_regs sg13g2_buf_16 clkbuf_5_12_0_clk_regs sg13g2_buf_16 \
  clkbuf_leaf_81_clk_regs sg13g2_buf_16 clock_balance_101 sg13g2_buf_1 clock_balance_12_1_eco_278 sg13g2_buf_1
# Clock gates that get one more buffer ahead of their clock pin. The 48 registers behind the sorter's
# output gate for lane 3 were the top's earliest but for the two SRAMs below, at 3.573 to 3.632 ns; one
# buffer took them to 3.649 ns and later. Their setup and hold had 1.279 ns (into them, slow) and 0.046
# ns (out of them, fast).
TOP_ECO3_GATE_DELAY := u_sorter.u_output.g_waiting[3].u_gate.u_cell
TOP_ECO3_GATE_DELAY_CELL := sg13g2_buf_2
# SRAMs whose clock pins arrive more than this under the mean of the top's clock pins (ns, slow corner)
# get a chain of these buffers, at most this many. u_stub_ram1 and u_outer_ram0 arrived at 3.072 and
# 3.134 ns, on leaves of the macro tree whose other loads are the clock balance's chains; five
# sg13g2_buf_4 took them to 3.683 and 3.751 ns (a session on run AH's final database, new nets without
# wires). Their inputs then need hold cells: they held by 0.453 and 0.106 ns (slow) and 0.142 and 0.050
# ns (fast), and their outputs had 1.399 and 1.284 ns of setup to spare.
TOP_ECO3_SRAM_CLOCK_BELOW := 0.10
TOP_ECO3_SRAM_CLOCK_CELL := sg13g2_buf_4
TOP_ECO3_SRAM_CLOCK_MOST := 8
# An SRAM input's diode is the antenna cell on its net nearest to it within this distance (um); the
# repairs move it to the net that reaches the input. Legalization left run AH's up to 32.0 um from their
# pins, 19.9 um at the 90th percentile.
TOP_ECO3_DIODE_REACH := 25

# Hand-off views
TOP_ROUTED_IMAGE ?= $(ROOT)/runs/$(TOP)_routed.png
TOP_MACRO_GDS := $(SRAM_KIT)/gds/$(TOP_LANE_SRAM).gds $(SRAM_KIT)/gds/$(TOP_STUB_SRAM).gds $(TOP_TILE_FINAL_DIR)/stub_tile.gds
