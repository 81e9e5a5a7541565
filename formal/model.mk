# Protocol models, run by hand and outside CI

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_THREADS ?= 2

.PHONY: model
model:
	FORMAL_THREADS=$(FORMAL_THREADS) $(FORMAL_DIR)/run.sh
