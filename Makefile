SHELL = /bin/bash
BUILD ?= build
export BUILD

TOP = mangalore_bin

# core clock period in ps of synthesis, the layout and the flow's reports: the fast grade's, since
# one layout serves both speed grades; each grade's sign-off run sets its own
CORE_PERIOD_PS ?= 833.3
export CORE_PERIOD_PS
CONFIG = signoff/$(TOP).toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
PYTHON ?= python3

.DEFAULT_GOAL := all

include tools/synthesis.mk
include tools/layout.mk
include tools/handoff.mk
include model/murphi/model.mk
include scripts/checks.mk

.PHONY: all model-test cases-check bench early placed-check ci signoff release clean

all: gds clock_report views

# reference model and its cases
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases-check:
	$(PYTHON) model/make_cases.py --check

# testbench on the RTL, with coverage and mutants, through sign-off's function group
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# constraints and taps of the placed design
early: $(LAYOUT)/2_place.def
	signoff run $(CONFIG) --early $(LAYOUT)/2_place.def --out $(BUILD)/signoff/early

ci:
	bash scripts/ci.sh

# the whole sign-off of a layout rebuilt to GDS, then the project's own checks;
# both run, and either failing fails the target (SIGNOFF_ARGS=--record renews runs/signoff.csv)
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# the release: the whole sign-off with --record and the own checks, then the release bars,
# which compare the figures with the record just written, and the hand-off files, all on the
# same build
release: gds
	status=0; \
	signoff run $(CONFIG) --record $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	test $$status -eq 0
	signoff run $(CONFIG) --release $(SIGNOFF_ARGS) --out $(BUILD)/signoff/release
	$(MAKE) handoff

clean:
	rm -rf $(BUILD)/*
