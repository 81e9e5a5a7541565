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

# each proof with the assertion that its variant must fail on
PROOFS := config_restart lane_words window_entries match_queue_slot frame_offsets spike_busy \
          octet_reset lane_prefetch lane_finished dropped_flag
config_restart_claim := length_held
lane_words_claim := buffer_below_length
window_entries_claim := entry_loaded
match_queue_slot_claim := last_slot_free_after_pop
frame_offsets_claim := frame_listed
spike_busy_claim := packer_busy_too
octet_reset_claim := shadow_equal
lane_prefetch_claim := word_when_ready
lane_finished_claim := not_finished_before_clear
dropped_flag_claim := flag_equals_counters

# The flag's variant reads the filter with a drop that wins over a clear.
# patch refuses an output path through the build link, hence the
# redirection.
DROPPED_FAULT := $(abspath $(FORMAL_DIR)/../tests/faults/dropped_drop_beats_clear.patch)
DROPPED_FILTER := $(abspath $(FORMAL_DIR)/../rtl/top/snf_sensor_filter.sv)

# further failing variants, as job_task:claim
EXTRA_VARIANTS := lane_prefetch_variant_restart:restart_fetch_idle

.PHONY: proofs
proofs:
	@mkdir -p $(PROOF_BUILD)/dropped_flag_fault
	@patch -s -o - $(DROPPED_FILTER) < $(DROPPED_FAULT) > $(PROOF_BUILD)/dropped_flag_fault/snf_sensor_filter.sv
	@cd $(FORMAL_DIR) && for proof in $(PROOFS); do \
	    sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/$$proof $$proof.sby > $(PROOF_BUILD)/$$proof.log 2>&1 \
	        || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/$$proof.log; exit 1; }; \
	done
	@grep -hE 'successful proof|failed assertion|reached cover|DONE' $(PROOFS:%=$(PROOF_BUILD)/%.log) | sed 's/^SBY [0-9:]* //'
	@$(foreach proof,$(PROOFS),grep -q 'failed assertion .*$($(proof)_claim)' $(PROOF_BUILD)/$(proof)_variant/logfile.txt \
	    || { echo "$(proof) variant did not fail on $($(proof)_claim)"; exit 1; };)
	@$(foreach variant,$(EXTRA_VARIANTS),grep -q 'failed assertion .*$(lastword $(subst :, ,$(variant)))' \
	    $(PROOF_BUILD)/$(firstword $(subst :, ,$(variant)))/logfile.txt \
	    || { echo "$(firstword $(subst :, ,$(variant))) did not fail on $(lastword $(subst :, ,$(variant)))"; exit 1; };)
