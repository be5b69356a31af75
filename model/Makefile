# ----------------------------------------------------------------------------
# Makefile  Reference model tests and Murphi model checks
# ----------------------------------------------------------------------------

BUILD         ?= ../build/model
MODEL_THREADS ?= 2
TIME_LIMIT    ?= 300

RUMUR := rumur --pack-state off
CC    := cc -O2 -mcx16

link_protocol_DEADLOCK := stuck
pipeline_DEADLOCK      := off

.PHONY: check model counterexamples clean
.SECONDEXPANSION:
.SECONDARY:

# ============================================================================
# Python reference model
# ============================================================================

check:
	python3 test_ckr_model.py

# ============================================================================
# Murphi models
# ============================================================================

# Each run and variant is a model with some constants set.
set = -e 's/^\(  $(1) *:\).*/\1 $(2);/'

link_protocol_MODEL := link_protocol
link_lost_MODEL     := link_protocol
link_lost_SET       := $(call set,CREDITS,1) $(call set,FAULTS,1) \
                       $(call set,LOST_SETS,2) $(call set,LOST_CLEARS,1)
pipeline_MODEL      := pipeline
pipeline_down_MODEL := pipeline
pipeline_down_SET   := $(call set,PACKETS,2) $(call set,OVERRIDES,1)
pipeline_lost_MODEL := pipeline
pipeline_lost_SET   := $(call set,PACKETS,2) $(call set,LOSTS,1)

RUNS  := link_protocol link_lost pipeline pipeline_down pipeline_lost

# Revision A's wait on a lost link, which must fail
FAILS := link_lost_waits

# The compilers run two at a time and the checks one at a time, each check on
# MODEL_THREADS threads.
model:
	$(MAKE) -j2 $(RUNS:%=$(BUILD)/%.exe) $(FAILS:%=$(BUILD)/%.exe)
	$(MAKE) $(RUNS:%=$(BUILD)/%.log) $(FAILS:%=$(BUILD)/%.trace)

$(BUILD):
	mkdir -p $$(readlink -m $(BUILD))

$(BUILD)/%.m: $$($$*_MODEL).m | $(BUILD)
	sed -e '' $($*_SET) $< > $@

# The state printer is most of the generated C and takes GCC over a minute at
# -O2. It runs only to print a trace, so it is built without optimisation.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(or $($*_THREADS),$(MODEL_THREADS)) \
	  --deadlock-detection $($($*_MODEL)_DEADLOCK) $< -o $@
	sed -i 's/^static void state_print(/__attribute__((optimize("O0"))) &/' $@

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) -o $@ $< -lpthread

# A run that finds an error, or is stopped at the time limit, fails.
$(BUILD)/%.log: $(BUILD)/%.exe
	timeout $(TIME_LIMIT) $< --colour off > $@.run || (tail -n 40 $@.run; exit 1)
	mv $@.run $@
	grep -E 'cover|states,' $@

# ============================================================================
# Counterexamples
# ============================================================================

# Each variant must fail with the message given. One thread keeps the search
# order, and so the first error, the same.

# The variants found before the head and output stages run without them.
BEFORE_STAGES := $(call set,HEAD_STAGE,false) $(call set,OUTPUT_STAGE,false)

# The replaced credit rules predate the neighbour-initiated wake, and were
# checked with the override also cleared at any time.
OLD_LINK := $(call set,NEIGHBOUR_WAKE,false) $(call set,CLEARS,true)

link_one_sided_MODEL          := link_protocol
link_one_sided_SET            := $(call set,TWO_SIDED,false) $(call set,FAULTS,0) \
                                 $(call set,OVERRIDES,0)
link_one_sided_EXPECT         := packet lost only after a fault

link_short_wake_MODEL         := link_protocol
link_short_wake_SET           := $(call set,SHORT_WAKE,true) $(call set,FAULTS,0) \
                                 $(call set,OVERRIDES,0)
link_short_wake_EXPECT        := packet lost only after a fault

link_down_undrained_MODEL     := link_protocol
link_down_undrained_SET       := $(call set,DOWN_DRAINED,false)
link_down_undrained_EXPECT    := packet lost only after a fault

link_down_asleep_sends_MODEL  := link_protocol
link_down_asleep_sends_SET    := $(call set,DOWN_AWAKE,false)
link_down_asleep_sends_EXPECT := packet lost only after a fault

link_down_no_wake_MODEL       := link_protocol
link_down_no_wake_SET         := $(call set,DOWN_WAKES,false)
link_down_no_wake_EXPECT      := deadlock

link_asleep_stays_MODEL       := link_protocol
link_asleep_stays_SET         := $(call set,NEIGHBOUR_WAKE,false)
link_asleep_stays_EXPECT      := sleep agreed with traffic

link_full_sleep_race_MODEL    := link_protocol
link_full_sleep_race_SET      := $(call set,RULES,RESET_FULL) $(call set,FAULTS,0) \
                                 $(call set,OVERRIDES,0) $(OLD_LINK)
link_full_sleep_race_EXPECT   := packet lost only after a fault

link_full_reset_asleep_MODEL  := link_protocol
link_full_reset_asleep_SET    := $(call set,RULES,RESET_FULL) $(call set,FAULTS,1) \
                                 $(call set,LINK_FAULTS,false) $(call set,OVERRIDES,0) \
                                 $(call set,SAMPLE_DELAY,false) $(OLD_LINK)
link_full_reset_asleep_EXPECT := credit beyond the neighbour

link_full_occupied_MODEL      := link_protocol
link_full_occupied_SET        := $(call set,RULES,RESET_FULL) $(call set,FAULTS,1) \
                                 $(call set,CORE_RESETS,false) $(call set,OVERRIDES,0) \
                                 $(call set,IDLE_SLEEP,false) $(call set,SAMPLE_DELAY,false) \
                                 $(OLD_LINK)
link_full_occupied_EXPECT     := credits within free slots

link_free_sleep_answer_MODEL  := link_protocol
link_free_sleep_answer_SET    := $(call set,RULES,RESET_FREE) $(call set,FAULTS,1) \
                                 $(call set,OVERRIDES,0) $(call set,START_ACTIVE,true) \
                                 $(OLD_LINK)
link_free_sleep_answer_EXPECT := deadlock

link_free_pending_MODEL       := link_protocol
link_free_pending_SET         := $(call set,RULES,RESET_FREE) $(call set,OVERRIDES,0) $(OLD_LINK)
link_free_pending_EXPECT      := credits within free slots

link_free_down_pending_MODEL  := link_protocol
link_free_down_pending_SET    := $(call set,RULES,RESET_FREE) $(OLD_LINK)
link_free_down_pending_EXPECT := body flit without a head

link_free_down_asleep_MODEL   := link_protocol
link_free_down_asleep_SET     := $(call set,RULES,RESET_FREE) $(call set,FAULTS,0) $(OLD_LINK)
link_free_down_asleep_EXPECT  := packet lost only after a fault

link_open_at_reset_MODEL      := link_protocol
link_open_at_reset_SET        := $(call set,CTRL_HOLDS,false)
link_open_at_reset_EXPECT     := no flit before CTRL

link_lost_waits_MODEL         := link_protocol
link_lost_waits_SET           := $(link_lost_SET) $(call set,LOST_DROPS,false)
link_lost_waits_EXPECT        := deadlock

link_lost_uncounted_MODEL     := link_protocol
link_lost_uncounted_SET       := $(link_lost_SET) $(call set,LOST_COUNTS,false)
link_lost_uncounted_EXPECT    := packet counted exactly once

link_lost_once_MODEL          := link_protocol
link_lost_once_SET            := $(link_lost_SET) $(call set,LOST_STANDING,false)
link_lost_once_EXPECT         := sleep agreed with traffic

link_lost_cuts_worm_MODEL     := link_protocol
link_lost_cuts_worm_SET       := $(link_lost_SET) $(call set,LOST_FINISHES,false)
link_lost_cuts_worm_EXPECT    := head flit inside an open worm

# Found only by the liveness check after a full search, so the run is smaller.
link_lost_head_count_MODEL    := link_protocol
link_lost_head_count_SET      := $(link_lost_SET) $(call set,LOST_SETS,1) \
                                 $(call set,OUTPUT_STAGE,false) $(call set,DROP_UNROUTES,false)
link_lost_head_count_EXPECT   := down override reaches DOWN

link_lost_down_first_MODEL    := link_protocol
link_lost_down_first_SET      := $(link_lost_SET) $(call set,DROPS_FIRST,false)
link_lost_down_first_EXPECT   := packet lost only after a fault

link_lost_clear_down_MODEL    := link_protocol
link_lost_clear_down_SET      := $(link_lost_SET) $(call set,CLEAR_WAKES,false)
link_lost_clear_down_EXPECT   := packet lost only after a fault

link_fall_uncounted_MODEL     := link_protocol
link_fall_uncounted_SET       := $(call set,FALL_COUNTS,false)
link_fall_uncounted_EXPECT    := packet counted exactly once

# Its head reaches VA only once the packet ahead has left, which the early VC
# requests do not wait for, so it runs without them.
pipeline_copy_mask_MODEL      := pipeline
pipeline_copy_mask_SET        := $(call set,SA_MASK_NOW,false) $(call set,REQUEST_NOW,false) \
                                 $(call set,ENTRY_CHECKS,false) $(call set,EARLY_VC,false)
pipeline_copy_mask_EXPECT     := flit leaves on a sleeping link

pipeline_late_request_MODEL   := pipeline
pipeline_late_request_SET     := $(call set,REQUEST_NOW,false)
pipeline_late_request_EXPECT  := link asleep under

pipeline_down_discard_MODEL   := pipeline
pipeline_down_discard_SET     := $(pipeline_down_SET) $(call set,DOWN_RULE,DISCARD) \
                                 $(call set,ENTRY_CHECKS,false)
pipeline_down_discard_EXPECT  := routed head leaves on its link

pipeline_down_at_once_MODEL   := pipeline
pipeline_down_at_once_SET     := $(pipeline_down_SET) $(call set,DOWN_RULE,AT_ONCE) \
                                 $(call set,ENTRY_CHECKS,false)
pipeline_down_at_once_EXPECT  := no progress within the stall limit

pipeline_lost_once_MODEL      := pipeline
pipeline_lost_once_SET        := $(pipeline_lost_SET) $(call set,LOST_STANDING,false)
pipeline_lost_once_EXPECT     := lost link down within four edges

# Variants of revision B's rules, which run with both stages
STAGED   := link_lost_waits link_lost_uncounted link_lost_once link_lost_cuts_worm \
            link_lost_head_count link_lost_down_first link_lost_clear_down \
            link_fall_uncounted

VARIANTS := link_one_sided link_short_wake link_down_undrained link_down_asleep_sends \
            link_down_no_wake link_asleep_stays link_full_sleep_race \
            link_full_reset_asleep link_full_occupied link_free_sleep_answer \
            link_free_pending link_free_down_pending link_free_down_asleep \
            link_open_at_reset $(STAGED) pipeline_copy_mask pipeline_late_request \
            pipeline_down_discard pipeline_down_at_once pipeline_lost_once

$(foreach variant,$(VARIANTS),$(eval $(variant)_THREADS := 1))

# The link variants found before the CTRL hold write CTRL at the end of the
# reset, so that their search and first error stay as they were.
EARLIER := $(filter-out link_open_at_reset $(STAGED),$(filter link_%,$(VARIANTS)))

$(foreach variant,$(EARLIER),$(eval $(variant)_SET += $(call set,CONFIGURE,false)))
$(foreach variant,$(EARLIER) link_open_at_reset,$(eval $(variant)_SET += $(BEFORE_STAGES)))

counterexamples: $(VARIANTS:%=$(BUILD)/%.trace)

$(BUILD)/%.trace: $(BUILD)/%.exe
	! timeout $(TIME_LIMIT) $< --colour off > $@.run
	grep -q '$($*_EXPECT)' $@.run
	mv $@.run $@
	grep -E '$($*_EXPECT)|states,' $@

clean:
	rm -rf $(BUILD)
