# Protocol models, run by hand and outside CI

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_THREADS ?= 2

.PHONY: model
model:
	FORMAL_THREADS=$(FORMAL_THREADS) $(FORMAL_DIR)/run.sh

# Lane word limit proofs, run by hand and outside CI
# Each .sby runs its proof and a failing variant, and lane_words.sby also its
# covers. The variant is marked "expect fail", so sby exits non-zero unless
# the proof passes, the variant fails and every cover is reached. The grep
# checks that the variant fails on the claim itself.
PROOF_BUILD ?= $(abspath $(FORMAL_DIR)/../build/formal/proofs)

.PHONY: proofs
proofs:
	@mkdir -p $(PROOF_BUILD)
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/config_restart config_restart.sby > $(PROOF_BUILD)/config_restart.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/config_restart.log; exit 1; }
	@cd $(FORMAL_DIR) && sby -f -j $(FORMAL_THREADS) --prefix $(PROOF_BUILD)/lane_words lane_words.sby > $(PROOF_BUILD)/lane_words.log 2>&1 \
	    || { grep -E 'summary|DONE|ERROR' $(PROOF_BUILD)/lane_words.log; exit 1; }
	@grep -hE 'successful proof|failed assertion|reached cover|DONE' $(PROOF_BUILD)/config_restart.log $(PROOF_BUILD)/lane_words.log | sed 's/^SBY [0-9:]* //'
	@grep -q 'failed assertion .*length_held' $(PROOF_BUILD)/config_restart_variant/logfile.txt \
	    || { echo "config_restart variant did not fail on length_held"; exit 1; }
	@grep -q 'failed assertion .*buffer_below_length' $(PROOF_BUILD)/lane_words_variant/logfile.txt \
	    || { echo "lane_words variant did not fail on buffer_below_length"; exit 1; }
