# The final RTL drop, revision slb_sqr, is a copy of the committed tree with
# the patches in eco/sqr/, built by the copy's own Makefile in SQR_BUILD. Only
# its floorplan stage is taken from here, on the base's floorplan database.

SQR_BUILD ?= build/sqr
SQR_SRC ?= $(SQR_BUILD)/src
SQR_BASE_FLOORPLAN ?= $(BUILD)/2_floorplan.odb
SQR_PATCHES := $(sort $(wildcard eco/sqr/*.patch))
SQR_STAGES := place scan cts groute route eco eco_hold swap final views gds ci-flow

# The drop's recorded runs, q05 on, route on seven threads, and a route
# repeats exactly only at the same count, so the drop has its own count
# (the thread count is part of the route and ECO stages' digests).
SQR_ROUTE_THREADS ?= 7

SQR_ABS := $(abspath $(SQR_BUILD))
SQR_SRC_ABS := $(abspath $(SQR_SRC))
SQR_MAKE := $(MAKE) --no-print-directory -C $(SQR_SRC) BUILD=$(SQR_ABS) ROUTE_THREADS=$(SQR_ROUTE_THREADS)

.PHONY: sqr-src sqr-synth sqr-floorplan sqr-check sqr-signoff $(addprefix sqr-,$(SQR_STAGES))

# signoff runs from this root, so its design file names the copy's sources
# from here
define SQR_DESIGN_PROGRAM
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
def moved(names):
    return [os.path.join(root, name) for name in names]
design["files"] = moved(design["files"])
design["inc"] = moved(design.get("inc") or [])
if design.get("verilog"):
    design["verilog"] = moved(design["verilog"])
bench = design.get("bench") or {}
for key in ("files", "inc", "data"):
    if bench.get(key):
        bench[key] = moved(bench[key])
for key in ("spec", "model"):
    if design.get(key):
        design[key] = os.path.join(root, design[key])
flow = design.get("flow") or {}
if flow.get("config"):
    flow["config"] = os.path.join(root, flow["config"])
if flow.get("sdc"):
    flow["sdc"] = moved(flow["sdc"])
json.dump(design, sys.stdout, indent=2)
print()
endef
export SQR_DESIGN_PROGRAM

# copy of the committed tree with the drop's patches
sqr-src:
	rm -rf $(SQR_SRC)
	mkdir -p $(SQR_SRC)
	git archive HEAD | tar -x -C $(SQR_SRC)
	@set -e; for patch in $(SQR_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(SQR_SRC) < $$patch; \
	done
	if [ -f eco/sqr/design.json ]; then cp eco/sqr/design.json $(SQR_SRC)/design.json; fi
	$(PYTHON_EXE) -c "$$SQR_DESIGN_PROGRAM" $(SQR_SRC) > $(SQR_BUILD)/design.json

sqr-synth: $(SQR_BUILD)/1_synth.v

$(SQR_BUILD)/1_synth.v: sqr-src FORCE
	$(SQR_MAKE) synth

# The copy's own floorplan stamp is brought up to date first and the frozen
# floorplan is made after it, so that make in the copy never finds its
# floorplan stale and builds a new one over it.
$(SQR_BUILD)/stamps/floorplan: sqr-src FORCE
	$(SQR_MAKE) $(SQR_ABS)/stamps/floorplan

$(SQR_BUILD)/stamps/frozen: private STAMPS = $(SQR_BUILD)/stamps
$(SQR_BUILD)/stamps/frozen: sqr-src FORCE
	$(call digest,flow/settings.tcl flow/floorplan_frozen.tcl $(SQR_SRC)/$(SDC),$(SQR_SRC)/$(SDC))

sqr-floorplan: $(SQR_BUILD)/2_floorplan.odb

$(SQR_BUILD)/2_floorplan.odb: private LOGS = $(SQR_BUILD)/logs
$(SQR_BUILD)/2_floorplan.odb: private REPORTS = $(SQR_BUILD)/reports
$(SQR_BUILD)/2_floorplan.odb: $(SQR_BUILD)/1_synth.v $(SQR_BUILD)/stamps/frozen $(SQR_BUILD)/stamps/floorplan \
		$(SQR_BASE_FLOORPLAN)
	$(call run_stage,floorplan,env FLOW_BUILD=$(SQR_ABS) SDC_FILE=$(SQR_SRC_ABS)/$(SDC) \
		BASE_FLOORPLAN=$(abspath $(SQR_BASE_FLOORPLAN)) \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/floorplan_frozen.tcl)

# later stages, by the copy's Makefile
$(addprefix sqr-,$(SQR_STAGES)): sqr-%: $(SQR_BUILD)/2_floorplan.odb
	$(SQR_MAKE) $*

# Own checks of the placed drop: the base's floorplan check at the drop's
# utilization bound and against the base's floorplan, then again on a copy of
# the drop's floorplan with a macro, a pin and a strap moved, where the
# frozen items must fail. Each part runs even when an earlier one fails.
sqr-check: sqr-place
	rm -rf $(SQR_BUILD)/check
	mkdir -p $(SQR_BUILD)/check
	status=0; \
	(cd $(SQR_SRC) && env FLOW_BUILD=$(SQR_ABS) SDC_FILE=$(SQR_SRC_ABS)/$(SDC) SCAN_PLAN=$(SQR_ABS)/check/scan_plan.txt \
		$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scan.tcl > $(SQR_ABS)/check/scan_plan.log 2>&1) || \
		{ echo "no scan plan, see $(SQR_BUILD)/check/scan_plan.log"; status=1; }; \
	env DATABASE=$(SQR_BUILD)/3_place.odb SYNTH=$(SQR_BUILD)/1_synth.v SETTINGS=$(SQR_SRC)/flow/settings.tcl \
		SCAN_PLAN=$(SQR_BUILD)/check/scan_plan.txt UTILIZATION_MAX=56 BASE_DATABASE=$(SQR_BASE_FLOORPLAN) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	env DATABASE=$(SQR_BUILD)/2_floorplan.odb DAMAGED=$(SQR_BUILD)/check/damaged.odb \
		$(OPENROAD) -no_init -exit tests/cases/frozen_damage.tcl > $(SQR_BUILD)/check/damage.log 2>&1 || status=1; \
	! env DATABASE=$(SQR_BUILD)/check/damaged.odb SYNTH=$(SQR_BUILD)/1_synth.v SETTINGS=$(SQR_SRC)/flow/settings.tcl \
		BASE_DATABASE=$(SQR_BASE_FLOORPLAN) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
		> $(SQR_BUILD)/check/damaged.txt 2>&1 || status=1; \
	for item in frozen_macros frozen_pins frozen_grid; do \
		grep -q "^FAIL $$item:" $(SQR_BUILD)/check/damaged.txt || { echo "$$item did not fail on the damaged floorplan"; status=1; }; \
	done; \
	exit $$status

# whole sign-off of the drop, as for the base
sqr-signoff: sqr-gds sqr-views
	status=0; \
	signoff run signoff/slb_sqr.toml -D build=$(SQR_BUILD) -D base=$(patsubst %/,%,$(dir $(SQR_BASE_FLOORPLAN))) \
		-j $(SIGNOFF_JOBS) --record || status=1; \
	$(SQR_MAKE) scan-flush || status=1; \
	$(SQR_MAKE) reset-x || status=1; \
	$(PYTHON_EXE) scripts/check_vt.py $(SQR_BUILD)/7_final.v || status=1; \
	env DATABASE=$(SQR_BUILD)/7_final.odb SYNTH=$(SQR_BUILD)/1_synth.v SETTINGS=flow/settings.tcl \
		UTILIZATION_MAX=56 BASE_DATABASE=$(SQR_BASE_FLOORPLAN) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	env DATABASE=$(SQR_BUILD)/7_final.odb SPEF=$(SQR_BUILD)/7_final.spef \
		$(OPENROAD) -no_init -exit scripts/clock_figures.tcl || status=1; \
	exit $$status

# protocol models of the drop, outside CI
.PHONY: sqr-model
sqr-model: sqr-src
	$(MAKE) -C $(SQR_SRC)/model/protocol BUILD=$(SQR_ABS)

# equivalence proofs of the drop's mutant survivors, outside CI
.PHONY: sqr-equivalence
sqr-equivalence: sqr-src
	$(MAKE) -C eco/sqr/equivalence SRC=$(SQR_SRC_ABS) BUILD=$(SQR_ABS)/equivalence
