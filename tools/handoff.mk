HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
# the functional constraints of each speed grade, and scan shift, which has one period
HANDOFF_CASES = $(foreach grade,$(GRADES),func_$(grade)_ss func_$(grade)_ff) shift_ss shift_ff
HANDOFF_SDCS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF)/mangalore_bin_$(case).sdc)
HANDOFF_FILES = $(addprefix $(HANDOFF)/mangalore_bin,.gds .lef _ss.lib _ff.lib .v _pg.v .spef) $(HANDOFF_SDCS)

export HANDOFF_DIR = $(abspath $(HANDOFF))

.PHONY: handoff

# the final views as they stand in the layout folder
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,mangalore_bin.gds,$(LAYOUT)/6_final.gds))
$(eval $(call handoff_copy,mangalore_bin.lef,$(LAYOUT)/mangalore_bin.lef))
$(eval $(call handoff_copy,mangalore_bin_ss.lib,$(LAYOUT)/mangalore_bin_ss.lib))
$(eval $(call handoff_copy,mangalore_bin_ff.lib,$(LAYOUT)/mangalore_bin_ff.lib))
$(eval $(call handoff_copy,mangalore_bin.spef,$(LAYOUT)/6_final.spef))

$(HANDOFF)/mangalore_bin.v $(HANDOFF)/mangalore_bin_pg.v &: $(LAYOUT)/6_final.odb flow/handoff_netlist.tcl flow/kit.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(PNR) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 || \
	  { rm -f $(HANDOFF)/mangalore_bin.v $(HANDOFF)/mangalore_bin_pg.v; tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

# constraints of each mode at each corner, written from a timing of the block with the project's
# own, then timed alone in a fresh session
HANDOFF_TIMING_INPUTS = flow/handoff_timing.tcl flow/kit.tcl flow/design_checks.tcl $(HANDOFF)/mangalore_bin.v $(HANDOFF)/mangalore_bin.spef
define handoff_case
$(HANDOFF)/mangalore_bin_$(1)_$(3).sdc: $(HANDOFF_TIMING_INPUTS) $(4)
	@mkdir -p $(HANDOFF_WORK)
	CORE_PERIOD_PS=$(5) HANDOFF_MODE=$(firstword $(subst _, ,$(1))) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(abspath $(4)) \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/mangalore_bin.v HANDOFF_SPEF=$(HANDOFF_DIR)/mangalore_bin.spef \
	HANDOFF_FIGURES=$(abspath $(HANDOFF_WORK))/block_$(1)_$(3).txt HANDOFF_WRITE_SDC=$(abspath $$@) \
	  $(PNR) flow/handoff_timing.tcl > $(HANDOFF_WORK)/block_$(1)_$(3).log 2>&1 || \
	  { rm -f $$@; tail -20 $(HANDOFF_WORK)/block_$(1)_$(3).log; exit 1; }

$(HANDOFF_WORK)/readback_$(1)_$(3).txt: $(HANDOFF)/mangalore_bin_$(1)_$(3).sdc $(HANDOFF_TIMING_INPUTS)
	HANDOFF_MODE=$(firstword $(subst _, ,$(1))) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(abspath $$<) \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/mangalore_bin.v HANDOFF_SPEF=$(HANDOFF_DIR)/mangalore_bin.spef \
	HANDOFF_FIGURES=$(abspath $$@) \
	  $(PNR) flow/handoff_timing.tcl > $(HANDOFF_WORK)/readback_$(1)_$(3).log 2>&1 || \
	  { rm -f $$@; tail -20 $(HANDOFF_WORK)/readback_$(1)_$(3).log; exit 1; }
endef

$(foreach grade,$(GRADES),$(eval $(call handoff_case,func_$(grade),slow,ss,$(SDC),$(PERIOD_PS_$(grade)))))
$(foreach grade,$(GRADES),$(eval $(call handoff_case,func_$(grade),fast,ff,$(SDC),$(PERIOD_PS_$(grade)))))
$(eval $(call handoff_case,shift,slow,ss,$(SHIFT_SDC),$(CORE_PERIOD_PS)))
$(eval $(call handoff_case,shift,fast,ff,$(SHIFT_SDC),$(CORE_PERIOD_PS)))

$(HANDOFF)/README.txt: scripts/handoff_readme.py $(HANDOFF_FILES)
	$(GDS_PYTHON) scripts/handoff_readme.py $(HANDOFF) $(HANDOFF_WORK) > $(HANDOFF_WORK)/readme.log 2>&1 || \
	  { rm -f $@; cat $(HANDOFF_WORK)/readme.log; exit 1; }

# the comparison runs on every call, and a difference over 1 ps fails the target
handoff: $(HANDOFF_FILES) $(HANDOFF)/README.txt $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/readback_$(case).txt)
	python3 scripts/handoff_compare.py $(HANDOFF_WORK) $(HANDOFF_CASES) | tee $(HANDOFF_WORK)/compare.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# the views in a small top: the block with a buffer on every pin, timed at each corner against
# the block's own timing, and its supply pins against a top grid
VIEWS_WORK := $(BUILD)/views_check

.PHONY: views-check
views-check: $(HANDOFF_FILES) $(LAYOUT)/views.sdc scripts/views_top.py scripts/views_check.py flow/views_top.tcl
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/views_top.py $(HANDOFF)/mangalore_bin.lef $(VIEWS_WORK)/views_top.v
	@for corner in slow fast; do \
	  process=$$(case $$corner in slow) echo ss ;; fast) echo ff ;; esac); \
	  HANDOFF_MODE=func HANDOFF_CORNER=$$corner HANDOFF_SDC=$(abspath $(LAYOUT))/views.sdc \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/mangalore_bin.v HANDOFF_SPEF=$(HANDOFF_DIR)/mangalore_bin.spef \
	  HANDOFF_FIGURES=$(abspath $(VIEWS_WORK))/block_views_$$process.txt \
	    $(PNR) flow/handoff_timing.tcl > $(VIEWS_WORK)/block_views_$$process.log 2>&1 || \
	    { tail -20 $(VIEWS_WORK)/block_views_$$process.log; exit 1; }; \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(HANDOFF_DIR) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
	    $(PNR) flow/views_top.tcl > $(VIEWS_WORK)/top_$$process.log 2>&1 || \
	    { tail -20 $(VIEWS_WORK)/top_$$process.log; exit 1; }; \
	  grep '^views' $(VIEWS_WORK)/top_$$process.log; \
	done
	python3 scripts/views_check.py $(HANDOFF_WORK) $(VIEWS_WORK)
