SRC ?= ../../../build/sqr/src
BUILD ?= ../../../build/sqr/equivalence
RTL = $(SRC)/rtl/slb_rename.sv
GATE = $(SRC)/rtl/slb_clock_gate.sv
BASE = $(abspath ../../../tests/equivalence)

# the mutant draw of the drop's sign-off run
MUTANTS ?= $(abspath $(BUILD)/../../signoff/slb_sqr/mutants)
DRAW = $(MUTANTS)/mutated.v $(MUTANTS)/read_slang.ys $(MUTANTS)/boxes.v $(MUTANTS)/mutants.csv

# survivors of the drop's draw, each proved equivalent under the miter's assumptions
PROVED = mutant97 mutant107

# A mutant of the draw that the testbench catches must end with a counterexample. Its check is
# bounded to 8 cycles, and the rename's own assertions are removed from it so that only the
# comparison of outputs can fail.
CAUGHT = mutant105

all: $(PROVED:%=$(BUILD)/%/proof/PASS) $(PROVED:%=$(BUILD)/trace/%/PASS) selftest

# The base's clock gate cell and clock enable edits serve the drop's rename as they are. read_slang
# does not take the |=> of the rename's reset check, so both versions get it as a registered reset
# and an immediate assertion.
$(BUILD)/%/proof/PASS: %.sby %.patch slb_rename_miter.sv reset_check.sed $(BASE)/clock_gate_cell.sv $(BASE)/clock_enables.sed $(RTL) $(GATE)
	rm -rf $(BUILD)/$*
	mkdir -p $(BUILD)/$*
	sed -f $(BASE)/clock_enables.sed -f reset_check.sed $(RTL) > $(BUILD)/$*/slb_rename.sv
	cp $(RTL) $(BUILD)/$*/slb_rename_mutant.sv
	patch --quiet --no-backup-if-mismatch --fuzz=0 $(BUILD)/$*/slb_rename_mutant.sv $*.patch
	sed -i -f $(BASE)/clock_enables.sed -f reset_check.sed -e 's/^module slb_rename /module slb_rename_mutant /' $(BUILD)/$*/slb_rename_mutant.sv
	cp $*.sby slb_rename_miter.sv $(BASE)/clock_gate_cell.sv $(GATE) $(BUILD)/$*/
	cd $(BUILD)/$* && sby -f -d proof $*.sby > sby.log 2>&1 || true
	tail -n 3 $(BUILD)/$*/sby.log
	test -f $@

# the patched rename against the draw's own mutated design, as in the base
define trace
	rm -rf $(1)
	mkdir -p $(1)
	cp $(RTL) $(1)/slb_rename.sv
	patch --quiet --no-backup-if-mismatch --fuzz=0 $(1)/slb_rename.sv $(2)
	cd $(SRC) && env MUTANTS=$(MUTANTS) NUMBER=$(3) SOURCE=rtl/slb_rename.sv PATCHED=$(1)/slb_rename.sv WORK=$(1) \
		yosys -q -l $(1)/yosys.log -c $(BASE)/trace.tcl > $(1)/yosys.out 2>&1
	yosys-abc -c 'read_aiger $(1)/miter.aig; strash; &get; &scl; &lcorr; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500' > $(1)/abc.log 2>&1
	grep -h '^$(3),' $(MUTANTS)/mutants.csv || true
	cat $(1)/selected.txt
	tail -n 1 $(1)/abc.log
endef

$(BUILD)/trace/%/PASS: %.patch $(BASE)/trace.tcl $(RTL) $(DRAW)
	$(call trace,$(abspath $(BUILD))/trace/$*,$*.patch,$(*:mutant%=%))
	grep -q '^Networks are equivalent' $(BUILD)/trace/$*/abc.log
	touch $@

selftest: $(CAUGHT:%=$(BUILD)/%/refuted) $(CAUGHT:%=$(BUILD)/trace/%/PASS)

$(BUILD)/%/refuted: %.sby %.patch slb_rename_miter.sv reset_check.sed $(BASE)/clock_gate_cell.sv $(BASE)/clock_enables.sed $(RTL) $(GATE)
	-$(MAKE) --no-print-directory $(BUILD)/$*/proof/PASS
	test -f $(BUILD)/$*/proof/FAIL
	touch $@

.PHONY: all selftest
