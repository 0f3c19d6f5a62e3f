PYTHON ?= python3
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/own_checks.mk
include flow/handoff.mk

.PHONY: all vectors model-test bench function early ci signoff signoff-checks clean

all: legal

# MODEL AND VECTORS
vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

model-test:
	$(PYTHON) model/selftest.py

# FUNCTION
bench:
	signoff run signoff/hsc.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

# Coverage joins the function checks from RTL freeze on.
function:
	signoff run signoff/hsc.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

# PLACED DESIGN
early: legal
	signoff run signoff/hsc.toml -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: model-test test-cells test-floorplan test-own test-power-table check-gating test-extra function legal check-cells check-floorplan early

# SIGN-OFF
# The flow runs to GDS, then the sign-off command and the project's own checks each run to the end, so
# that one miss does not hide the others. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: finish
	@status=0; \
	signoff run signoff/hsc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/hsc || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	exit $$status

signoff-checks: check-cells-routed check-floorplan-routed check-own

clean:
	rm -rf build/flow build/signoff
