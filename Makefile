SHELL = /bin/bash
BUILD ?= build
export BUILD

TOP = mangalore_bin

# speed grades, each signed off on the same layout with its own design description and period:
# the fast grade at 833.3 ps (1200 MHz) and the standard grade at the specification's 937.5 ps
# (1066.7 MHz)
GRADES = fast standard
DESIGN_fast = design_fast.json
DESIGN_standard = design.json
PERIOD_PS_fast = 833.3
PERIOD_PS_standard = 937.5
grade_vars = -D grade=$(1) -D design=$(DESIGN_$(1)) -D period_ps=$(PERIOD_PS_$(1))

# core clock period in ps of synthesis, the layout and the flow's reports: the fast grade's, since
# one layout serves both grades
CORE_PERIOD_PS ?= $(PERIOD_PS_fast)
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

# testbench on the RTL through sign-off's function group: with coverage and mutants at the fast
# grade, and the design description and bench alone at the standard grade
bench:
	status=0; \
	signoff run $(CONFIG) $(call grade_vars,fast) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/bench_fast || status=1; \
	signoff run $(CONFIG) $(call grade_vars,standard) --only design,bench \
	  --out $(BUILD)/signoff/bench_standard || status=1; \
	exit $$status

# constraints and taps of the placed design, at the fast grade
early: $(LAYOUT)/2_place.def
	signoff run $(CONFIG) $(call grade_vars,fast) --early $(LAYOUT)/2_place.def --out $(BUILD)/signoff/early

ci:
	bash scripts/ci.sh

# the whole sign-off of a layout rebuilt to GDS at each grade, one after the other, since two
# runs side by side need more memory than the machine has, then the project's own checks; all
# run, and any failing fails the target (SIGNOFF_ARGS=--record renews runs/signoff.csv)
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	$(foreach grade,$(GRADES),signoff run $(CONFIG) $(call grade_vars,$(grade)) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/full_$(grade) || status=1;) \
	$(MAKE) own-checks || status=1; \
	exit $$status

# the release, from a commit whose record holds the candidate's whole runs at both grades: the
# release bars of each grade, which compare the figures with that record, one after the other,
# the own checks, and the hand-off files, all on the same build
release: gds
	status=0; \
	$(foreach grade,$(GRADES),signoff run $(CONFIG) $(call grade_vars,$(grade)) --release $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/release_$(grade) || status=1;) \
	$(MAKE) own-checks || status=1; \
	test $$status -eq 0
	$(MAKE) handoff

clean:
	rm -rf $(BUILD)/*
