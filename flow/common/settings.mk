# Shared flow settings

# Tools
# OpenROAD runs with the address space's randomization off (setarch -R). With the addresses randomized,
# the top's placement stage wrote one of two databases from the same input, which differ in the mirroring
# step's result (HPWL 2,682,588.8 or 2,682,589.7 um); with it off, the stage wrote the run-Q chain's
# database in five runs out of five (runs/stub_finder_route.rst, 'Repeatability'). The fixed addresses
# still follow the environment, so a checkout elsewhere can get the other database. A public OpenROAD
# change ('dpl: make optimize_mirroring deterministic') names the cause: the step sorts nets of equal wire
# length in the order of a table keyed by their addresses. Where the system refuses it (a container's syscall
# filter may), the flow runs OpenROAD as it is and says so. The fixed addresses did not carry across
# checkouts, so the top mirrors its cells in an order taken from names instead (flow/top/mirroring.tcl);
# the tile's placement and clock tree stages wrote the same database in four runs each with randomized
# addresses (runs/stub_finder_route.rst, 'Mirroring in name order').
NO_ASLR := $(shell setarch -R true >/dev/null 2>&1 && echo setarch -R)
ifeq ($(NO_ASLR),)
$(warning setarch -R is refused here: OpenROAD runs with randomized addresses, and placement may not repeat)
endif
OPENROAD ?= $(NO_ASLR) openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PYTHON ?= python3
export THREADS := 4

# Platform views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_LAYERS := $(PLATFORM_DIR)/sg13g2.lyp
export RC_SETUP := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# Capacitance scale of the extracted wires at each corner, as sign-off applies it
export RCX_CAP_SCALE := slow 1.12 typ 1.00 fast 0.88

# Corners
# Every stage loads the slow and the fast corner, so that repair sees setup and hold together.
export CORNERS := slow fast
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Cell lists
# The clock gate stays usable in the RTL, which instantiates it, but no tool may add one.
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export TIE_LO_CELL := sg13g2_tielo L_LO
export TIE_HI_CELL := sg13g2_tiehi L_HI
export TIE_SEPARATION := 0
# A tie cell drives at most the kit's fanout limit, and its loads lie within a box of 100 um half perimeter.
export TIE_MAX_FANOUT := 8
export TIE_MAX_SPAN := 100
export BUFFER_CELL := sg13g2_buf_1 A X
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 6
export ANTENNA_CELL := sg13g2_antennanp
export FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Clock
export CLOCK_PORT := clk
export CLOCK_PERIOD_PS := 7300

# Rows and tracks
# The platform's own tracks miss the cell grid, so every level makes tracks on the
# site pitch in x and a seventh of the row in y.
export SITE := CoreSite
export ROW_HEIGHT := 3.78
export TRACK_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_X := 0.48
export TRACK_PITCH_Y := 0.42
