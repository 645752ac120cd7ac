# Stages after placement. The main Makefile includes this file after its own
# variables and macros (BUILD, STAMPS, LIB_DIR, LIBS, digest, run_stage).

ROUTE_THREADS ?= 8
export ROUTE_THREADS

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF

# fast and typical liberty, beside the slow files that synthesis unpacks
CORNER_LIB_NAMES := $(foreach corner,FF TT,$(foreach vt,LVT RVT SLVT, \
	asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
	asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
	asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
CORNER_LIBS := $(addprefix $(LIB_DIR)/,$(CORNER_LIB_NAMES))

.PHONY: scan cts groute route eco eco_hold swap final views gds

scan: $(BUILD)/3b_scan.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_grt.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco_route.odb
eco_hold: $(BUILD)/6_eco_hold_route.odb
swap: $(BUILD)/6_eco.odb
final: $(BUILD)/7_final.odb
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/slb_$(corner).lib) $(VIEWS)/slb_shift.sdc
gds: $(BUILD)/7_final.gds

$(STAMPS)/scan: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/scan.tcl $(CONSTRAINTS),$(SDC))

$(STAMPS)/cts: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/balance.tcl flow/cts.tcl $(CONSTRAINTS),$(SDC))

$(STAMPS)/groute: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/groute.tcl $(CONSTRAINTS),$(SDC))

$(STAMPS)/route: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/route.tcl $(CONSTRAINTS),$(SDC) $(ROUTE_THREADS))

$(STAMPS)/extract: FORCE
	$(call digest,flow/settings.tcl flow/extract.tcl,)

$(STAMPS)/eco: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/balance.tcl flow/swaps.tcl flow/eco.tcl $(CONSTRAINTS),$(SDC) $(ROUTE_THREADS))

$(STAMPS)/eco_hold: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/balance.tcl flow/swaps.tcl flow/eco_hold.tcl $(CONSTRAINTS),$(SDC) $(ROUTE_THREADS))

$(STAMPS)/swap: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/balance.tcl flow/swaps.tcl flow/swap.tcl $(CONSTRAINTS),$(SDC))

$(STAMPS)/final: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/final.tcl $(CONSTRAINTS),$(SDC))

$(STAMPS)/views: FORCE
	$(call digest,flow/settings.tcl flow/corners.tcl flow/views.tcl $(CONSTRAINTS),$(SDC))

$(STAMPS)/gds: FORCE
	$(call digest,flow/gds.py,$(PYTHON_EXE))

$(BUILD)/3b_scan.odb: $(BUILD)/3_place.odb $(STAMPS)/scan
	$(call run_stage,scan,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/scan.tcl)

$(BUILD)/5_cts.odb: $(BUILD)/3b_scan.odb $(STAMPS)/cts $(LIBS) $(CORNER_LIBS)
	$(call run_stage,cts,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/cts.tcl)

$(BUILD)/6_grt.odb: $(BUILD)/5_cts.odb $(STAMPS)/groute
	$(call run_stage,groute,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/groute.tcl)

# Only detailed routing runs on ROUTE_THREADS.
$(BUILD)/6_route.odb: $(BUILD)/6_grt.odb $(STAMPS)/route
	$(call run_stage,route,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/route.tcl)

# The ECO stage swaps threshold voltages, repairs slew and capacitance and
# mends hold with delay cells on the extracted routed database, and routes
# the touched nets again. Its second round mends hold again on the new
# extraction, and the swap stage then swaps threshold voltages on that
# round's extraction, which keeps every wire.
$(BUILD)/6_route.spef: $(BUILD)/6_route.odb $(STAMPS)/extract
	$(call run_stage,extract,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/extract.tcl)

$(BUILD)/6_eco_route.odb: $(BUILD)/6_route.spef $(STAMPS)/eco
	$(call run_stage,eco,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/eco.tcl)

$(BUILD)/6_eco_hold_route.odb: $(BUILD)/6_eco_route.odb $(STAMPS)/eco_hold
	$(call run_stage,eco_hold,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/eco_hold.tcl)

$(BUILD)/6_eco.odb: $(BUILD)/6_eco_hold_route.odb $(STAMPS)/swap
	$(call run_stage,swap,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/swap.tcl)

$(BUILD)/7_final.odb: $(BUILD)/6_eco.odb $(STAMPS)/final
	$(call run_stage,final,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/final.tcl)

$(BUILD)/7_final.def $(BUILD)/7_final.v $(BUILD)/7_final.spef $(VIEWS)/slb_func_model.sdc: $(BUILD)/7_final.odb ;

$(VIEWS)/slb_%.lib: $(BUILD)/7_final.spef $(VIEWS)/slb_func_model.sdc $(STAMPS)/views
	$(call run_stage,views_$*,env VIEW=$* $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views.tcl)

$(VIEWS)/slb.lef $(VIEWS)/slb.v: $(VIEWS)/slb_SS.lib ;

$(VIEWS)/slb_shift.sdc: $(BUILD)/7_final.spef $(STAMPS)/views
	$(call run_stage,views_shift,env VIEW=shift $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views.tcl)

$(BUILD)/7_final.gds: $(BUILD)/7_final.def $(STAMPS)/gds
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py $(BUILD)/7_final.def $@)
