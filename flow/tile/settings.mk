# Tile flow settings

TILE := stub_tile
TILE_BUILD := $(ROOT)/build/$(TILE)
TILE_DESIGN := $(ROOT)/designs/$(TILE).json
TILE_FUNC_SDC := constraints/$(TILE)_func.sdc
TILE_SHIFT_SDC := constraints/$(TILE)_shift.sdc

# Floorplan
# The width fits four tiles and three channels of 20.16 um into the die row.
export TILE_WIDTH := 933.12
export TILE_UTILIZATION := 0.50
export TILE_CORE_MARGIN_X := 4.80
export TILE_CORE_MARGIN_Y := 3.78

# Pins
export TILE_WEST_PINS := west_in_* west_out_* readout_in*
export TILE_NORTH_PINS := hit_* cfg_* clk rst_n scan_en test_mode scan_in* scan_out* stub_*
export TILE_EDGE_PIN_LAYER := Metal3
export TILE_EDGE_PIN_STEP := 4
export TILE_NORTH_PIN_LAYERS := Metal2 Metal4
export TILE_NORTH_PIN_STEP := 2

# Keep-outs beside the edge bands
# The west band takes 123 neighbour inputs with a port buffer and about four hold cells each, some
# 8,900 um2, which at a local density of 0.70 needs a strip 50 um wide over the 250 um band. The east
# band has 27 such inputs and the output buffers.
export TILE_WEST_KEEPOUT := 50.00
export TILE_EAST_KEEPOUT := 20.00
export TILE_EDGE_KEEPOUT_OVERHANG := 10.00

# Scan
# Chains run in bands of eight rows, which gave the shortest chains of the band heights tried.
export TILE_SCAN_CHAINS := 2
export TILE_SCAN_BAND_HEIGHT := 30.24

# Power grid
export TILE_RAIL_WIDTH := 0.44
export TILE_STRAP_LAYER := Metal4
export TILE_STRAP_WIDTH := 1.60
export TILE_STRAP_SPACING := 1.60
export TILE_STRAP_PITCH := 75.60
export TILE_STRAP_OFFSET := 18.90
export TILE_SUPPLY_LAYER := Metal5
export TILE_SUPPLY_WIDTH := 2.40
export TILE_SUPPLY_SPACING := 2.40
export TILE_SUPPLY_PITCH := 37.80
export TILE_SUPPLY_OFFSET := 9.45

# Placement
# The placer runs timing-driven at a local density of 0.70, which packs each pipeline stage closer than the
# core's 50% would. The chains are stitched after it, so the scan inputs still hang free while it times the design.
export TILE_PLACE_DENSITY := 0.70
export TILE_PLACE_TIMING_DRIVEN := 1

# The tree clocks the gates 0.41 to 0.73 ns (median 0.54) before the mean register arrival at the slow
# corner, the FIFO row gates being the earliest. Placement and its repair time the gates that much early.
export TILE_GATE_LATENCY := -0.60

# Repair
# Repair runs with the test controls free of their case analysis, so that their nets are buffered
# and the shift paths get hold repair.
export TILE_FREE_PORTS := scan_en

# Clock tree
# Leaf clusters of eight meet the kit's fanout limit of 8, which binds the clock pins too.
export TILE_CTS_CLUSTER_SIZE := 8
export TILE_CTS_CLUSTER_DIAMETER := 60
export TILE_CTS_BUF_DISTANCE := 100
export TILE_CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export TILE_CTS_ROOT_BUFFER := sg13g2_buf_16

# Repair after the tree
# Setup is repaired with a margin of 0.3 ns after the tree, because the placement estimate read long logic
# paths up to 0.75 ns better than the global route did. Hold repair stops 0.25 ns short with the longest
# delay cell (0.29 ns at the fast corner) and finishes with the shortest (0.13 ns), which bounds the surplus
# hold on the neighbour inputs. Those inputs carry the whole skew between tiles as a negative minimum delay,
# and their surplus hold would come out of their setup at the slow corner.
export TILE_CTS_SETUP_MARGIN := 0.3
export TILE_HOLD_MARGIN := 0.03
export TILE_HOLD_FINE_RANGE := 0.25
export TILE_HOLD_COARSE_CELLS := sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export TILE_NEIGHBOUR_INPUTS := west_in_* east_in_* readout_in*

# Routing
# Global routing keeps 35% of the Metal2 tracks, the rest being left for pin access. At 25% it could not
# remove its overflow.
export TILE_MIN_ROUTING_LAYER := Metal2
export TILE_MAX_ROUTING_LAYER := Metal4
export TILE_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.15 Metal4 0.15
export TILE_ROUTE_SETUP_MARGIN := 0.05
export TILE_ROUTE_ITERATIONS := 64
# Detailed routing is the longest step, so it runs on eight threads, pinned like the four of every other step.
export TILE_ROUTE_THREADS := 8
export TILE_ANTENNA_ROUNDS := 3

# Timing ECO
# The ECO's margins cover the new global and detailed route that follows it, which moved the clock gate
# enables' setup by up to 0.3 ns and a readout input's hold by 0.10 ns.
export TILE_ECO_SETUP_MARGIN := 0.35
# Slew and capacitance repair in the ECO keeps this share of the limits free (percent).
export TILE_ECO_SLEW_MARGIN := 10
# Port input buffers over this slew (ns, slow corner) are resized to the buffer named after it.
export TILE_ECO_PORT_SLEW := 0.5
export TILE_ECO_PORT_BUFFER := sg13g2_buf_4
# The hold margin also covers the new global and detailed route after the ECO, which moved a readout
# input's hold slack from +0.061 ns to -0.044 ns at the fast corner.
export TILE_ECO_HOLD_MARGIN := 0.12
# A hold miss that repair_hold leaves gets a delay cell where setup keeps this slack,
# which covers the cell's delay at the slow corner (about 0.25 ns) and the setup margin.
export TILE_ECO_SETUP_FLOOR := 0.50
export TILE_ECO_HOLD_CELL := sg13g2_dlygate4sd1_1

# Second timing ECO
# It repairs what the first ECO's route left. Its hold margin is the smaller, since the first ECO's route
# moved hold by up to 0.02 ns once the port buffers were strong (run N: +0.076 ns before it, +0.057 after).
# Fill starts from TILE_ROUTED_STAGE.
export TILE_ECO2_HOLD_MARGIN := 0.06
# Run P's sign-off read three pins at 2.651 ns of slew against 2.507 after a second ECO that repaired
# slew to 10% under the limit: the route after it lengthened their net by more than that.
export TILE_ECO2_SLEW_MARGIN := 25
TILE_ROUTED_STAGE := 9_4_route
