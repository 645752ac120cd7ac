# A revision after release 1.0 is a copy of the committed tree with its patch
# sets applied in order, built by the copy's own Makefile in its build folder
# on the base's floorplan database, as the drop is. The drop's own rules are
# in eco/sqr.mk and stay as released.
#
# $(call revision,PREFIX,TARGET,BUILD,PATCH_DIRS,DESIGN,CONFIG,UTILIZATION_MAX)

define BENCH_RUNS_PROGRAM
import json, sys
design = json.load(open(sys.argv[1]))
runs = json.load(open(sys.argv[2]))
if not isinstance(runs, list) or not all(isinstance(run, str) for run in runs):
    sys.exit(sys.argv[2] + ": not a list of plusarg strings")
design["bench"]["plusargs"] = runs
json.dump(design, open(sys.argv[1], "w"), indent=2)
endef
export BENCH_RUNS_PROGRAM

define revision
$(1)_BUILD ?= $(3)
$(1)_SRC = $$($(1)_BUILD)/src
$(1)_PATCHES = $$(foreach dir,$(4),$$(sort $$(wildcard $$(dir)/*.patch)))
$(1)_ROUTE_THREADS ?= $(SQR_ROUTE_THREADS)
$(1)_ABS = $$(abspath $$($(1)_BUILD))
$(1)_SRC_ABS = $$(abspath $$($(1)_SRC))
$(1)_MAKE = $$(MAKE) --no-print-directory -C $$($(1)_SRC) BUILD=$$($(1)_ABS) ROUTE_THREADS=$$($(1)_ROUTE_THREADS) REVISION_NESTED=1

.PHONY: $(2)-src $(2)-synth $(2)-floorplan $(2)-check $(2)-signoff $(2)-function $$(addprefix $(2)-,$$(SQR_STAGES))

# The sign-off's design file takes the bench runs of the revision's own
# bench_plusargs.json, where it has one. The source copy's design file stays
# as the base's, so that its synthesis digest does not change with the runs.
$(2)-src:
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	git archive HEAD | tar -x -C $$($(1)_SRC)
	@set -e; for patch in $$($(1)_PATCHES); do \
		echo "patch -p1 < $$$$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$($(1)_SRC) < $$$$patch; \
	done
	if [ -n "$(5)" ]; then cp $(5) $$($(1)_SRC)/design.json; fi
	$$(PYTHON_EXE) -c "$$$$SQR_DESIGN_PROGRAM" $$($(1)_SRC) > $$($(1)_BUILD)/design.json
	if [ -f $(lastword $(4))/bench_plusargs.json ]; then \
		$$(PYTHON_EXE) -c "$$$$BENCH_RUNS_PROGRAM" $$($(1)_BUILD)/design.json $(lastword $(4))/bench_plusargs.json; fi

$(2)-synth: $$($(1)_BUILD)/1_synth.v

$$($(1)_BUILD)/1_synth.v: $(2)-src FORCE
	$$($(1)_MAKE) synth

$$($(1)_BUILD)/stamps/floorplan: $(2)-src FORCE
	$$($(1)_MAKE) $$($(1)_ABS)/stamps/floorplan

$$($(1)_BUILD)/stamps/frozen: private STAMPS = $$($(1)_BUILD)/stamps
$$($(1)_BUILD)/stamps/frozen: $(2)-src FORCE
	$$(call digest,flow/settings.tcl flow/floorplan_frozen.tcl $$($(1)_SRC)/$$(SDC),$$($(1)_SRC)/$$(SDC))

$(2)-floorplan: $$($(1)_BUILD)/2_floorplan.odb

$$($(1)_BUILD)/2_floorplan.odb: private LOGS = $$($(1)_BUILD)/logs
$$($(1)_BUILD)/2_floorplan.odb: private REPORTS = $$($(1)_BUILD)/reports
$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/1_synth.v $$($(1)_BUILD)/stamps/frozen $$($(1)_BUILD)/stamps/floorplan \
		$$(SQR_BASE_FLOORPLAN)
	$$(call run_stage,floorplan,env FLOW_BUILD=$$($(1)_ABS) SDC_FILE=$$($(1)_SRC_ABS)/$$(SDC) \
		BASE_FLOORPLAN=$$(abspath $$(SQR_BASE_FLOORPLAN)) \
		$$(OPENROAD) -no_init -threads $$(THREADS) -exit flow/floorplan_frozen.tcl)

$$(addprefix $(2)-,$$(SQR_STAGES)): $(2)-%: $$($(1)_BUILD)/2_floorplan.odb
	$$($(1)_MAKE) $$*

# the bench, coverage and design checks of the revision's sources alone
$(2)-function: $(2)-src
	signoff run $(6) -D build=$$($(1)_BUILD) -D base=$$(patsubst %/,%,$$(dir $$(SQR_BASE_FLOORPLAN))) \
		--only lock,design,bench -j $$(THREADS) --out build/signoff/$(2)-function

$(2)-check: $(2)-place
	rm -rf $$($(1)_BUILD)/check
	mkdir -p $$($(1)_BUILD)/check
	status=0; \
	(cd $$($(1)_SRC) && env FLOW_BUILD=$$($(1)_ABS) SDC_FILE=$$($(1)_SRC_ABS)/$$(SDC) SCAN_PLAN=$$($(1)_ABS)/check/scan_plan.txt \
		$$(OPENROAD) -no_init -threads $$(THREADS) -exit flow/scan.tcl > $$($(1)_ABS)/check/scan_plan.log 2>&1) || \
		{ echo "no scan plan, see $$($(1)_BUILD)/check/scan_plan.log"; status=1; }; \
	env DATABASE=$$($(1)_BUILD)/3_place.odb SYNTH=$$($(1)_BUILD)/1_synth.v SETTINGS=$$($(1)_SRC)/flow/settings.tcl \
		SCAN_PLAN=$$($(1)_BUILD)/check/scan_plan.txt $(if $(7),UTILIZATION_MAX=$(7)) BASE_DATABASE=$$(SQR_BASE_FLOORPLAN) \
		$$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	exit $$$$status

# whole sign-off of the revision and the own checks, each run even when an earlier one fails
$(2)-signoff: $(2)-gds $(2)-views
	status=0; \
	signoff run $(6) -D build=$$($(1)_BUILD) -D base=$$(patsubst %/,%,$$(dir $$(SQR_BASE_FLOORPLAN))) \
		-j $$(SIGNOFF_JOBS) --record || status=1; \
	$$($(1)_MAKE) scan-flush || status=1; \
	$$($(1)_MAKE) reset-x || status=1; \
	$$(PYTHON_EXE) scripts/check_vt.py $$($(1)_BUILD)/7_final.v || status=1; \
	env DATABASE=$$($(1)_BUILD)/7_final.odb SYNTH=$$($(1)_BUILD)/1_synth.v SETTINGS=flow/settings.tcl \
		$(if $(7),UTILIZATION_MAX=$(7)) BASE_DATABASE=$$(SQR_BASE_FLOORPLAN) \
		$$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	env FLOW_BUILD=$$($(1)_ABS) SDC_FILE=$$($(1)_SRC_ABS)/$$(SDC) \
		DATABASE=$$($(1)_BUILD)/7_final.odb SPEF=$$($(1)_BUILD)/7_final.spef \
		$$(OPENROAD) -no_init -exit scripts/clock_figures.tcl || status=1; \
	exit $$$$status
endef

# The copy's own make must not see these rules, or a build folder given on
# the command line would also name its targets there.
ifndef REVISION_NESTED

# the base with the liveness fix, for the first stepping
$(eval $(call revision,LIVE,liveness,build/liveness,eco/liveness,,signoff/slb_liveness.toml,51))

# the drop with the liveness fix, for the second stepping
$(eval $(call revision,SQR_LIVE,sqr-liveness,build/sqr_liveness,eco/sqr eco/sqr_liveness,eco/sqr/design.json,signoff/slb_sqr_liveness.toml,56))

endif
