THREADS ?= 4
CLOCK_PERIOD_PS ?= 1250
SDC ?= constraints/slb_func.sdc
BUILD ?= build/slb
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
PLATFORM := /opt/orfs/flow/platforms/asap7

RTL_FILES := $(if $(wildcard design.json),$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

export FLOW_BUILD := $(abspath $(BUILD))
export RTL_FILES
export THREADS
export CLOCK_PERIOD_PS
export SDC_FILE := $(abspath $(SDC))

LIB_DIR := $(BUILD)/lib
LIB_NAMES := $(foreach vt,LVT RVT SLVT,asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
	asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
	asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIBS := $(addprefix $(LIB_DIR)/,$(LIB_NAMES))

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

.DELETE_ON_ERROR:
.PHONY: synth floorplan place grt flow ci-flow clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(REPORTS)/place.png
grt: $(BUILD)/4_grt.odb $(REPORTS)/grt.png
flow: grt

# Each stage depends on a digest of its committed inputs, which is rewritten
# only when its content changes. A fresh checkout therefore rebuilds nothing
# whose inputs are unchanged, whatever the files' dates.
define digest
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call digest,flow/synth.tcl $(RTL_FILES) $(wildcard design.json),$(CLOCK_PERIOD_PS) $(RTL_FILES))

$(STAMPS)/floorplan: FORCE
	$(call digest,flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl $(SDC),$(SDC))

$(STAMPS)/place: FORCE
	$(call digest,flow/settings.tcl flow/place.tcl $(SDC),$(SDC))

$(STAMPS)/grt: FORCE
	$(call digest,flow/settings.tcl flow/grt.tcl $(SDC),$(SDC))

$(STAMPS)/picture: FORCE
	$(call digest,scripts/layout_picture.py,)

$(STAMPS)/checks: FORCE
	$(call digest,flow/settings.tcl flow/checks.tcl $(SDC),$(SDC))

# liberty, unpacked from the kit
$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_DIR)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(LIB_DIR)
	cp $< $@

# Each stage logs to logs/STAGE.log and adds its run time to logs/times.txt.
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(LOGS)/times.txt; \
	tail -n 5 $(LOGS)/$(1).log; exit $$status
endef

$(BUILD)/1_synth.v: $(STAMPS)/synth $(LIBS)
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan
	$(call run_stage,floorplan,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/floorplan.tcl)

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/place
	$(call run_stage,place,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/place.tcl)

$(BUILD)/4_grt.odb: $(BUILD)/3_place.odb $(STAMPS)/grt
	$(call run_stage,grt,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/grt.tcl)

$(REPORTS)/place.png: $(BUILD)/3_place.odb $(STAMPS)/picture
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/3_place.def $@

$(REPORTS)/grt.png: $(BUILD)/4_grt.odb $(STAMPS)/picture
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/3_place.def $@ --markers $(REPORTS)/grt_congestion.rpt

# The continuous-integration flow stops at placement and fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply pin.
ci-flow: $(BUILD)/3_place.odb $(STAMPS)/checks
	$(call run_stage,checks,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/checks.tcl)

clean-flow:
	rm -rf $(BUILD)

# stages after placement
include flow/backend.mk

# the final RTL drop on the base's floorplan
include eco/sqr.mk

# the revisions after release 1.0, on the same floorplan
include eco/revision.mk

# open cases of the design review, outside CI
include tests/open_cases.mk

# the test command of CI
.PHONY: ci model signoff slb-signoff
ci:
	bash scripts/ci.sh

# protocol models, outside CI
model:
	$(MAKE) -C model/protocol BUILD=$(abspath build)

# equivalence proofs of the mutant survivors, traced to the sign-off's draw, outside CI
# (about 34 minutes with -j2)
.PHONY: equivalence
equivalence:
	$(MAKE) -C tests/equivalence BUILD=$(abspath build)/equivalence

# scan flush through every chain of the final netlist, and again on a copy
# with two links broken, where it must fail
.PHONY: scan-flush reset-x
scan-flush: $(BUILD)/7_final.v
	$(PYTHON_EXE) scripts/scan_flush.py $(BUILD)/7_final.v $(REPORTS)/scan_chains.txt --work $(BUILD)/scan_flush
	$(PYTHON_EXE) tests/cases/scan_damage.py $(BUILD)/7_final.v $(REPORTS)/scan_order.txt $(BUILD)/scan_flush_bad/7_final.v
	! $(PYTHON_EXE) scripts/scan_flush.py $(BUILD)/scan_flush_bad/7_final.v $(REPORTS)/scan_chains.txt \
		--work $(BUILD)/scan_flush_bad > $(BUILD)/scan_flush_bad/result.txt
	grep -q '^FAIL chain_3:' $(BUILD)/scan_flush_bad/result.txt
	grep -q '^FAIL chain_16:' $(BUILD)/scan_flush_bad/result.txt

# four-state reset simulation of the RTL, and of a copy with one reset taken
# out, where it must fail
reset-x:
	$(PYTHON_EXE) scripts/reset_x.py --work $(BUILD)/reset_x
	tests/cases/reset_x_unreset.sh $(BUILD)/reset_x_bad/rtl
	! $(PYTHON_EXE) scripts/reset_x.py --rtl $(BUILD)/reset_x_bad/rtl --work $(BUILD)/reset_x_bad \
		> $(BUILD)/reset_x_bad/result.txt
	grep -q '^FAIL free_credit:' $(BUILD)/reset_x_bad/result.txt

SIGNOFF_JOBS ?= 8

# whole sign-off of every revision, the base first, since the others start
# from its floorplan
signoff:
	status=0; \
	$(MAKE) --no-print-directory slb-signoff || status=1; \
	$(MAKE) --no-print-directory sqr-signoff || status=1; \
	$(MAKE) --no-print-directory liveness-signoff || status=1; \
	$(MAKE) --no-print-directory sqr-liveness-signoff || status=1; \
	exit $$status

# the base's sign-off: every stage to GDS and the hand-off views, then the
# command and the own checks, each run even when an earlier one fails. The
# command's figures are added to runs/signoff.csv.
slb-signoff: $(BUILD)/7_final.gds views
	status=0; \
	signoff run signoff/slb.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(PYTHON_EXE) scripts/check_vt.py $(BUILD)/7_final.v || status=1; \
	env DATABASE=$(BUILD)/7_final.odb SYNTH=$(BUILD)/1_synth.v SETTINGS=flow/settings.tcl \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
	env DATABASE=$(BUILD)/7_final.odb SPEF=$(BUILD)/7_final.spef \
		$(OPENROAD) -no_init -exit scripts/clock_figures.tcl || status=1; \
	exit $$status
