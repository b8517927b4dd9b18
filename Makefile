# Stub finder

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
CI_OUT := build/ci


.PHONY: test unit bench flow-check early floorplan-check model proof proof-equivalence proof-mutant cases tile top views signoff clean

# Checks run on every change
test: unit bench tile flow-check early floorplan-check

# Run the unit tests of the reference model, of the tile's antenna view, of the SRAM antenna procs and of the
# strict antenna judge
unit:
	$(PYTHON) -m pytest -q model flow/tile flow/top signoff

# Run the benches, mutants and coverage, the sign-off groups of function, on both levels
bench:
	$(SIGNOFF) run signoff/stub_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/stub_tile
	$(SIGNOFF) run signoff/stub_finder.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/stub_finder

# Place the tile
tile:
	$(MAKE) -f flow/Makefile tile

# Fail on an unconstrained endpoint, a name that matches nothing, an illegal placement or an open supply
CHECK_LOG := build/stub_tile/logs/check_setup.log

flow-check: tile
	CHECK_DB=build/stub_tile/6_place.odb CHECK_SDC=constraints/stub_tile_func.sdc \
	  CHECK_REPORT=build/stub_tile/reports/check_setup.txt CHECK_LIBS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  openroad -no_init -no_splash -exit -log $(CHECK_LOG) flow/check_setup.tcl
	@if grep -E "STA-[0-9]+.* not found|\[ERROR" $(CHECK_LOG); then echo "flow-check: FAIL"; exit 1; fi

# Hold each level's constraints to the specification before routing
early: tile
	$(MAKE) -f flow/Makefile tile-early
	$(MAKE) -f flow/Makefile top-synth
	$(SIGNOFF) run signoff/stub_finder.toml --early build/stub_finder/synth.v

# Hold the placed tile and the flow's settings to the floorplan and scan targets
floorplan-check: tile
	$(MAKE) -f flow/Makefile tile-check

# Check the protocol models (outside CI)
model:
	$(MAKE) -C model model

# Prove the registered lane start decision equivalent to the RTL before it, and see the proof fail on a
# mutant with the lane priority reversed (outside CI; about 25 minutes each, run side by side with -j2)
proof: proof-equivalence proof-mutant

proof-equivalence:
	$(PYTHON) tb/formal/start_decision.py --out build/formal/start_decision

proof-mutant:
	$(PYTHON) tb/formal/start_decision.py --mutate --out build/formal/start_decision_mutant

# Regenerate the bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Build both levels to GDS
top:
	$(MAKE) -f flow/Makefile top

# Build the hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
views:
	$(MAKE) -f flow/Makefile tile-gds tile-views
	$(MAKE) -f flow/Makefile top-views

# Rebuild every level from a clean checkout and sign it off
include signoff/own_checks.mk

# The two levels build side by side: the top's stages up to its first ECO read the tile's early views
# (from the tile's global route), so the top is placed, clocked and routed while the tile is in detailed
# routing, and the tile's sign-off runs beside the top's stages. Each stage pins its own thread count.
signoff:
	$(MAKE) -f flow/Makefile -j2 tile-signoff top-signoff
	$(MAKE) own-checks

clean:
	rm -rf build/stub_tile build/stub_finder $(CI_OUT)
