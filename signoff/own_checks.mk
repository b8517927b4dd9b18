# Project sign-off checks

# Run folders and outputs
OWN_TOP_RUN ?= build/signoff/stub_finder
OWN_TILE_RUN ?= build/signoff/stub_tile
# The tile's utilization target is a floorplan figure, judged on the placed tile; the routed tile holds the
# tree, repair and hold cells on top (60.8% in run L).
OWN_TILE_ODB ?= build/stub_tile/6_place.odb
OWN_TOP_ODB ?= build/stub_finder/final.odb
OWN_TILE_CHAINS ?= build/stub_tile/reports/scan_chains.txt
OWN_TOP_CHAINS ?= build/stub_finder/reports/scan_chains.txt
OWN_REPORTS ?= build/checks
OWN_MODES := func shift
OWN_CORNERS := slow fast
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

OWN_CHECKS := own-flat-timing own-clock-skew own-scan-shift own-xcheck own-floorplan own-clock-slew

.PHONY: own-checks $(OWN_CHECKS)

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check; then echo "own-checks: pass $$check"; \
	  else echo "own-checks: FAIL $$check"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL in$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Flat timing, one session for each mode and corner
own-flat-timing:
	@mkdir -p $(OWN_REPORTS); failed=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  log=$(OWN_REPORTS)/flat_timing_$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner TOP_RUN=$(OWN_TOP_RUN) TILE_RUN=$(OWN_TILE_RUN) FLAT_REPORTS=$(OWN_REPORTS)/flat \
	    sta -no_init -no_splash -exit signoff/flat_timing.tcl 2>&1 | tee $$log | grep --line-buffered "^flat_timing:\|^Error" || true; \
	  grep -q "^flat_timing: PASS" $$log || failed=1; \
	done; done; \
	exit $$failed

# Clock skew over the flat hierarchy
own-clock-skew:
	@mkdir -p $(OWN_REPORTS); failed=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  log=$(OWN_REPORTS)/clock_skew_$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner TOP_RUN=$(OWN_TOP_RUN) TILE_RUN=$(OWN_TILE_RUN) FLAT_REPORTS=$(OWN_REPORTS)/flat \
	    sta -no_init -no_splash -exit signoff/clock_skew.tcl 2>&1 | tee $$log | grep --line-buffered "^clock_skew:\|^Error" || true; \
	  grep -q "^clock_skew: PASS" $$log || failed=1; \
	done; done; \
	exit $$failed

# Scan shift through every chain of both levels
own-scan-shift:
	@failed=0; \
	for level in stub_tile stub_finder; do \
	  python3 signoff/scan_shift.py --level $$level --tile-run $(OWN_TILE_RUN) --top-run $(OWN_TOP_RUN) \
	    --tile-chains $(OWN_TILE_CHAINS) --top-chains $(OWN_TOP_CHAINS) --out $(OWN_REPORTS)/scan || failed=1; \
	done; \
	exit $$failed

# Four-state reset check
own-xcheck:
	XCHECK_OUT=$(OWN_REPORTS)/xcheck signoff/xcheck.sh

# Tile utilization and channels
own-floorplan:
	TILE_ODB=$(OWN_TILE_ODB) TOP_ODB=$(OWN_TOP_ODB) FLOORPLAN_REPORTS=$(OWN_REPORTS)/floorplan \
	  openroad -python -no_init -no_splash signoff/floorplan_check.py

# Clock-pin slew, needed only where an SDC limits it
own-clock-slew:
	@ls constraints/*.sdc > /dev/null || { echo "clock_slew: FAIL no constraints to read"; exit 1; }
	@if grep -l 'set_max_transition.*-clock_path' constraints/*.sdc; then \
	  echo "clock_slew: FAIL the SDC above limits the clock-path slew, and no check measures it"; exit 1; \
	fi; \
	echo "clock_slew: pass no SDC sets set_max_transition -clock_path"
