# Protocol models, run by hand and outside CI

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_THREADS ?= 2

.PHONY: model
model:
	FORMAL_THREADS=$(FORMAL_THREADS) $(FORMAL_DIR)/run.sh

# Lane and window buffer proofs, run by hand and outside CI
# Each .sby runs its proof and a failing variant, and the lane and window
# buffer jobs also their covers. The variant is marked "expect fail", so sby
# exits non-zero unless the proof passes, the variant fails and every cover
# is reached. The grep checks that the variant fails on the claim itself.
PROOF_BUILD ?= $(abspath $(FORMAL_DIR)/../build/formal/proofs)

.PHONY: proofs
proofs:
	@mkdir -p $(PROOF_BUILD)
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/config_restart config_restart.sby > $(PROOF_BUILD)/config_restart.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/config_restart.log; exit 1; }
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/lane_words lane_words.sby > $(PROOF_BUILD)/lane_words.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/lane_words.log; exit 1; }
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/window_entries window_entries.sby > $(PROOF_BUILD)/window_entries.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/window_entries.log; exit 1; }
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/match_queue_slot match_queue_slot.sby > $(PROOF_BUILD)/match_queue_slot.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/match_queue_slot.log; exit 1; }
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/frame_offsets frame_offsets.sby > $(PROOF_BUILD)/frame_offsets.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/frame_offsets.log; exit 1; }
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/spike_busy spike_busy.sby > $(PROOF_BUILD)/spike_busy.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/spike_busy.log; exit 1; }
	@grep -hE 'successful proof|failed assertion|reached cover|DONE' $(PROOF_BUILD)/config_restart.log $(PROOF_BUILD)/lane_words.log $(PROOF_BUILD)/window_entries.log $(PROOF_BUILD)/match_queue_slot.log $(PROOF_BUILD)/frame_offsets.log $(PROOF_BUILD)/spike_busy.log | sed 's/^SBY [0-9:]* //'
	@grep -q 'failed assertion .*length_held' $(PROOF_BUILD)/config_restart_variant/logfile.txt \
	    || { echo "config_restart variant did not fail on length_held"; exit 1; }
	@grep -q 'failed assertion .*buffer_below_length' $(PROOF_BUILD)/lane_words_variant/logfile.txt \
	    || { echo "lane_words variant did not fail on buffer_below_length"; exit 1; }
	@grep -q 'failed assertion .*entry_loaded' $(PROOF_BUILD)/window_entries_variant/logfile.txt \
	    || { echo "window_entries variant did not fail on entry_loaded"; exit 1; }
	@grep -q 'failed assertion .*last_slot_free_after_pop' $(PROOF_BUILD)/match_queue_slot_variant/logfile.txt \
	    || { echo "match_queue_slot variant did not fail on last_slot_free_after_pop"; exit 1; }
	@grep -q 'failed assertion .*frame_listed' $(PROOF_BUILD)/frame_offsets_variant/logfile.txt \
	    || { echo "frame_offsets variant did not fail on frame_listed"; exit 1; }
	@grep -q 'failed assertion .*packer_busy_too' $(PROOF_BUILD)/spike_busy_variant/logfile.txt \
	    || { echo "spike_busy variant did not fail on packer_busy_too"; exit 1; }
