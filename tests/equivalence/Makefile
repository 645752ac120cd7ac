BUILD ?= ../../build/equivalence
ROOT = $(abspath ../..)
RTL = $(ROOT)/rtl/slb_rename.sv
GATE = $(ROOT)/rtl/slb_clock_gate.sv

# the mutant draw of the base's sign-off run
MUTANTS ?= $(abspath $(BUILD)/../signoff/slb/mutants)
DRAW = $(MUTANTS)/mutated.v $(MUTANTS)/read_slang.ys $(MUTANTS)/boxes.v $(MUTANTS)/mutants.csv

# survivors of the draw, each proved equivalent under the miter's assumptions
PROVED = mutant98 mutant107

# a mutant of the draw that the testbench catches, whose proof must end with a counterexample
CAUGHT = mutant105

all: $(PROVED:%=$(BUILD)/%/proof/PASS) $(PROVED:%=$(BUILD)/trace/%/PASS) selftest

# The stage and output clock gates become enables of their registers in both versions, which is
# what the gate cell does at the rising edge with scan_enable low.
$(BUILD)/%/proof/PASS: %.sby %.patch slb_rename_miter.sv clock_gate_cell.sv clock_enables.sed $(RTL) $(GATE)
	rm -rf $(BUILD)/$*
	mkdir -p $(BUILD)/$*
	sed -f clock_enables.sed $(RTL) > $(BUILD)/$*/slb_rename.sv
	cp $(RTL) $(BUILD)/$*/slb_rename_mutant.sv
	patch --quiet --no-backup-if-mismatch --fuzz=0 $(BUILD)/$*/slb_rename_mutant.sv $*.patch
	sed -i -f clock_enables.sed -e 's/^module slb_rename /module slb_rename_mutant /' $(BUILD)/$*/slb_rename_mutant.sv
	cp $*.sby slb_rename_miter.sv clock_gate_cell.sv $(GATE) $(BUILD)/$*/
	cd $(BUILD)/$* && sby -f -d proof $*.sby > sby.log 2>&1 || true
	tail -n 3 $(BUILD)/$*/sby.log
	test -f $@

# The patched source, read as the draw reads the sources, is compared with the draw's own mutated
# design with that mutant selected. The whole block is compared at its ports from a start of zeros.
define trace
	rm -rf $(1)
	mkdir -p $(1)
	cp $(ROOT)/$(4) $(1)/$(notdir $(4))
	patch --quiet --no-backup-if-mismatch --fuzz=0 $(1)/$(notdir $(4)) $(2)
	cd $(ROOT) && env MUTANTS=$(MUTANTS) NUMBER=$(3) SOURCE=$(4) PATCHED=$(1)/$(notdir $(4)) WORK=$(1) \
		yosys -q -l $(1)/yosys.log -c $(CURDIR)/trace.tcl > $(1)/yosys.out 2>&1
	yosys-abc -c 'read_aiger $(1)/miter.aig; strash; &get; &scl; &lcorr; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500' > $(1)/abc.log 2>&1
	grep -h '^$(3),' $(MUTANTS)/mutants.csv || true
	cat $(1)/selected.txt
	tail -n 1 $(1)/abc.log
endef

# each patch names its source file in its first line
$(BUILD)/trace/%/PASS: %.patch trace.tcl $(RTL) $(DRAW)
	$(call trace,$(abspath $(BUILD))/trace/$*,$*.patch,$(*:mutant%=%),rtl/$(shell sed -n '1s/^--- //p' $*.patch))
	grep -q '^Networks are equivalent' $(BUILD)/trace/$*/abc.log
	touch $@

# the caught mutant is traced to the draw too, and a patch must fail against the draw without it
selftest: $(CAUGHT:%=$(BUILD)/%/refuted) $(CAUGHT:%=$(BUILD)/trace/%/PASS) $(BUILD)/trace/unselected/refuted

$(BUILD)/%/refuted: %.sby %.patch slb_rename_miter.sv clock_gate_cell.sv clock_enables.sed $(RTL) $(GATE)
	-$(MAKE) --no-print-directory $(BUILD)/$*/proof/PASS
	test -f $(BUILD)/$*/proof/FAIL
	touch $@

$(BUILD)/trace/unselected/refuted: mutant98.patch trace.tcl $(RTL) $(DRAW)
	$(call trace,$(abspath $(BUILD))/trace/unselected,mutant98.patch,none,rtl/slb_rename.sv)
	grep -q 'was asserted in frame' $(BUILD)/trace/unselected/abc.log
	touch $@

.PHONY: all selftest
