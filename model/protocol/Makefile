BUILD ?= ../../build
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

OUT := $(BUILD)/model

# Each run is a model, edits to its constants, rumur options and the outcome it
# must give. A run that must fail replays a counterexample of the
# specification as written, or of a case that is still open, and passes only
# when that exact failure is found. A run that must pass keeps no scalarset
# schedules, which only serve its traces and take most of its time.
RUNS := messages messages_seven_tags messages_five_tags pipeline messages_no_reserve \
  messages_same_register messages_latest_release messages_tag_wait messages_taken_pair \
  messages_waiting_consumer messages_previous_tag messages_short_pass messages_leading_lanes \
  pipeline_rotator_kill pipeline_read_end pipeline_read_first

# Rumur checks the liveness property only when every cover is hit, so a run of
# one case that must pass goes without covers.
NO_COVERS := -e '/^ *cover "/{:a;/;/!{N;ba};d}'

messages_MODEL := slb_messages
messages_OPTIONS := --threads $(THREADS) --deadlock-detection off --scalarset-schedules off
messages_EXPECT := No error found

messages_seven_tags_MODEL := slb_messages
messages_seven_tags_CASE := 10
messages_seven_tags_EDITS := -e '/^  case 10:/,/^  case 11:/s/tags := 6;/tags := 7;/' $(NO_COVERS)
messages_seven_tags_OPTIONS := $(messages_OPTIONS)
messages_seven_tags_EXPECT := No error found

# case B-6 cut to its first five uops and five tags
FIVE_TAGS := -e '/^  case 10:/,/^  case 11:/{/set_load(6, 1);/d;s/length := 6;/length := 5;/;s/tags := 6;/tags := 5;/}'

messages_five_tags_MODEL := slb_messages
messages_five_tags_CASE := 10
messages_five_tags_EDITS := $(FIVE_TAGS) $(NO_COVERS)
messages_five_tags_OPTIONS := --threads $(THREADS) --deadlock-detection stuck --scalarset-schedules off
messages_five_tags_EXPECT := No error found

pipeline_MODEL := slb_pipeline
pipeline_OPTIONS := --threads $(THREADS) --deadlock-detection off --scalarset-schedules off
pipeline_EXPECT := No error found

messages_no_reserve_MODEL := slb_messages
messages_no_reserve_CASE := 4
messages_no_reserve_EDITS := -e 's/^  TAG_RESERVE: true;/  TAG_RESERVE: false;/'
messages_no_reserve_EXPECT := deadlock

messages_same_register_MODEL := slb_messages
messages_same_register_CASE := 9
messages_same_register_EDITS := -e 's/^  PAIR_BEFORE_REUSE: true;/  PAIR_BEFORE_REUSE: false;/'
messages_same_register_EXPECT := pair rewrites no other writer of its register

messages_latest_release_MODEL := slb_messages
messages_latest_release_CASE := 13
messages_latest_release_EDITS := -e 's/^  PAIR_FOR_EACH_RELEASE: true;/  PAIR_FOR_EACH_RELEASE: false;/' \
  -e 's/^  UOPS: 6;/  UOPS: 7;/' -e 's/^  PHYS_REGS: 7;/  PHYS_REGS: 9;/' -e 's/^  CASES: 12;/  CASES: 13;/'
messages_latest_release_EXPECT := pair rewrites no other writer of its register

messages_tag_wait_MODEL := slb_messages
messages_tag_wait_CASE := 10
messages_tag_wait_EDITS := -e 's/^  PUSH_BEFORE_PAIR: true;/  PUSH_BEFORE_PAIR: false;/' \
  -e 's/^  CREDIT_AT_TAKE: true;/  CREDIT_AT_TAKE: false;/'
messages_tag_wait_EXPECT := deadlock

messages_taken_pair_MODEL := slb_messages
messages_taken_pair_CASE := 11
messages_taken_pair_EDITS := -e 's/^  TAKEN_TAG_PAIR: true;/  TAKEN_TAG_PAIR: false;/'
messages_taken_pair_EXPECT := pair rewrites no other writer of its register

messages_waiting_consumer_MODEL := slb_messages
messages_waiting_consumer_CASE := 12
messages_waiting_consumer_EDITS := -e 's/^  CREDIT_AT_TAKE: true;/  CREDIT_AT_TAKE: false;/'
messages_waiting_consumer_EXPECT := deadlock

messages_previous_tag_MODEL := slb_messages
messages_previous_tag_CASE := 10
messages_previous_tag_EDITS := -e 's/^  PREVIOUS_AT_COMPLETION: true;/  PREVIOUS_AT_COMPLETION: false;/' $(FIVE_TAGS)
messages_previous_tag_EXPECT := deadlock

# Case R-2, with groups of two and the interface's rule that keeps a tag that
# a store entry names out of the queue. Groups that leave only as a whole wait
# for ever, and groups that send their leading lanes pass. The replay keeps no
# scalarset schedules, which would take it past the time limit.
SHORT_PASS := -e 's/^  GROUP_DRAINS: false;/  GROUP_DRAINS: true;/' \
  -e 's/^  PUSH_PAST_STORE: true;/  PUSH_PAST_STORE: false;/' \
  -e 's/^  UOPS: 6;/  UOPS: 7;/' -e 's/^  PHYS_REGS: 7;/  PHYS_REGS: 8;/' \
  -e 's/^  REINSERT_CREDITS: 2;/  REINSERT_CREDITS: 3;/'

messages_short_pass_MODEL := slb_messages
messages_short_pass_CASE := 14
messages_short_pass_EDITS := $(SHORT_PASS) -e 's/^  LEADING_LANES: true;/  LEADING_LANES: false;/'
messages_short_pass_OPTIONS := --threads 1 --deadlock-detection stuck --scalarset-schedules off
messages_short_pass_EXPECT := deadlock

messages_leading_lanes_MODEL := slb_messages
messages_leading_lanes_CASE := 14
messages_leading_lanes_EDITS := $(SHORT_PASS) $(NO_COVERS)
messages_leading_lanes_OPTIONS := --threads $(THREADS) --deadlock-detection stuck --scalarset-schedules off
messages_leading_lanes_EXPECT := No error found

pipeline_rotator_kill_MODEL := slb_pipeline
pipeline_rotator_kill_CASE := 3
pipeline_rotator_kill_EDITS := -e 's/^  KILL_AT_RENAME: true;/  KILL_AT_RENAME: false;/'
pipeline_rotator_kill_EXPECT := no younger uop at the pins from the second cycle after a mispredict

pipeline_read_end_MODEL := slb_pipeline
pipeline_read_end_CASE := 4
pipeline_read_end_EDITS := -e 's/^  PASS_ENDS_AT_PINS: true;/  PASS_ENDS_AT_PINS: false;/'
pipeline_read_end_EXPECT := reused tag is named by nothing

pipeline_read_first_MODEL := slb_pipeline
pipeline_read_first_CASE := 1
pipeline_read_first_EDITS := -e 's/^  DRAIN_WRITE_FIRST: true;/  DRAIN_WRITE_FIRST: false;/'
pipeline_read_first_EXPECT := store is empty after a pass

.PHONY: all clean

all: $(foreach name,$(RUNS),$(OUT)/$(name).ok)
	@printf '%-28s %-8s %12s %8s\n' run verdict states seconds
	@for name in $(RUNS); do \
	  printf '%-28s %-8s %12s %8s\n' $$name "$$(cat $(OUT)/$$name.ok)" \
	    "$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(OUT)/$$name.log)" \
	    "$$(cat $(OUT)/$$name.seconds)"; \
	done | tee $(OUT)/summary.txt

$(OUT):
	mkdir -p $@

# A failing run is pinned to one case and one thread, so that it always prints
# the same trace.
define run
$(OUT)/$(1).m: $($(1)_MODEL).m Makefile | $(OUT)
	sed -e '' $($(1)_EDITS) \
	  $(if $($(1)_CASE),-e 's/^  FIRST_CASE: 1;/  FIRST_CASE: $($(1)_CASE);/' -e 's/^  LAST_CASE: CASES;/  LAST_CASE: $($(1)_CASE);/') \
	  $$< > $$@

$(OUT)/$(1): $(OUT)/$(1).m
	$(RUMUR) --quiet $(or $($(1)_OPTIONS),--threads 1 --deadlock-detection stuck) --output $$@.c $$<
	$(CC) -O2 -mcx16 -o $$@ $$@.c -lpthread

$(OUT)/$(1).ok: $(OUT)/$(1)
	@rm -f $$@
	@echo "$(1): $($(1)_EXPECT)"
	@start=$$$$(date +%s); \
	timeout $(TIME_LIMIT) $$< > $(OUT)/$(1).log 2>&1; status=$$$$?; \
	echo $$$$(( $$$$(date +%s) - start )) > $(OUT)/$(1).seconds; \
	if [ $$$$status -eq 124 ]; then echo "$(1): no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if ! grep -qF '$($(1)_EXPECT)' $(OUT)/$(1).log; then tail -n 20 $(OUT)/$(1).log; echo "$(1): '$($(1)_EXPECT)' not found"; exit 1; fi; \
	if [ '$($(1)_EXPECT)' = 'No error found' ]; then \
	  test $$$$status -eq 0 || { echo "$(1): exit $$$$status"; exit 1; }; echo pass > $$@; \
	else \
	  test $$$$status -ne 0 || { echo "$(1): exit 0"; exit 1; }; echo replayed > $$@; \
	fi
endef

$(foreach name,$(RUNS),$(eval $(call run,$(name))))

clean:
	rm -rf $(OUT)
