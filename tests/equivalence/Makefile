BUILD ?= ../../build/equivalence
ROOT = $(abspath ../..)
RTL = $(ROOT)/rtl/slb_rename.sv
GATE = $(ROOT)/rtl/slb_clock_gate.sv
CHECKPOINT = $(ROOT)/rtl/slb_checkpoint.sv

# the mutant draw of the base's sign-off run
MUTANTS ?= $(abspath $(BUILD)/../signoff/slb/mutants)
DRAW = $(MUTANTS)/mutated.v $(MUTANTS)/read_slang.ys $(MUTANTS)/boxes.v $(MUTANTS)/mutants.csv

# survivors of the draw, each proved equivalent under the miter's assumptions
PROVED = mutant98 mutant107 mutant4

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

# The checkpoint unit's macros are cut out of both copies, and their read words become inputs of
# the miter. The second argument is a patch for both copies.
define checkpoint
	rm -rf $(1)
	mkdir -p $(1)
	cp $(CHECKPOINT) $(1)/slb_checkpoint.sv
	$(if $(2),patch --quiet --no-backup-if-mismatch --fuzz=0 $(1)/slb_checkpoint.sv $(2))
	cp $(1)/slb_checkpoint.sv $(1)/slb_checkpoint_mutant.sv
	patch --quiet --no-backup-if-mismatch --fuzz=0 $(1)/slb_checkpoint_mutant.sv mutant4.patch
	sed -i -f checkpoint_macros.sed $(1)/slb_checkpoint.sv
	sed -i -f checkpoint_macros.sed -e 's/^module slb_checkpoint /module slb_checkpoint_mutant /' $(1)/slb_checkpoint_mutant.sv
	! grep -l 'slb_sram_64x256' $(1)/slb_checkpoint.sv $(1)/slb_checkpoint_mutant.sv
	cp mutant4.sby slb_checkpoint_miter.sv $(1)/
	cd $(1) && sby -f -d proof mutant4.sby > sby.log 2>&1 || true
	tail -n 3 $(1)/sby.log
endef

$(BUILD)/mutant4/proof/PASS: mutant4.sby mutant4.patch slb_checkpoint_miter.sv checkpoint_macros.sed $(CHECKPOINT)
	$(call checkpoint,$(BUILD)/mutant4,)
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
$(BUILD)/trace/%/PASS: %.patch trace.tcl $(RTL) $(CHECKPOINT) $(DRAW)
	$(call trace,$(abspath $(BUILD))/trace/$*,$*.patch,$(*:mutant%=%),rtl/$(shell sed -n '1s/^--- //p' $*.patch))
	grep -q '^Networks are equivalent' $(BUILD)/trace/$*/abc.log
	touch $@

# the caught mutant is traced to the draw too, and a patch must fail against the draw without it
selftest: $(CAUGHT:%=$(BUILD)/%/refuted) $(CAUGHT:%=$(BUILD)/trace/%/PASS) $(BUILD)/trace/unselected/refuted \
	$(BUILD)/write_unblocked/refuted

$(BUILD)/%/refuted: %.sby %.patch slb_rename_miter.sv clock_gate_cell.sv clock_enables.sed $(RTL) $(GATE)
	-$(MAKE) --no-print-directory $(BUILD)/$*/proof/PASS
	test -f $(BUILD)/$*/proof/FAIL
	touch $@

$(BUILD)/trace/unselected/refuted: mutant98.patch trace.tcl $(RTL) $(DRAW)
	$(call trace,$(abspath $(BUILD))/trace/unselected,mutant98.patch,none,rtl/slb_rename.sv)
	grep -q 'was asserted in frame' $(BUILD)/trace/unselected/abc.log
	touch $@

# A branch that writes its row in the read cycle of a mispredict gives the compare a word that the
# macro has read, which the miter leaves free, so the mutant must then be told apart.
$(BUILD)/write_unblocked/refuted: write_unblocked.patch mutant4.sby mutant4.patch slb_checkpoint_miter.sv checkpoint_macros.sed $(CHECKPOINT)
	$(call checkpoint,$(BUILD)/write_unblocked,write_unblocked.patch)
	test -f $(BUILD)/write_unblocked/proof/FAIL
	grep -q 'failed assertion slb_checkpoint_miter.outputs ' $(BUILD)/write_unblocked/sby.log
	touch $@

.PHONY: all selftest
