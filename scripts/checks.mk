include tools/checks.mk

CHECKS_OUT ?= $(BUILD)/checks
CHECKS_LAYOUT ?= $(BUILD)/layout
CHECKS_DB ?= $(firstword $(wildcard $(CHECKS_LAYOUT)/6_final.odb) $(CHECKS_LAYOUT)/2_place.odb)
CHECKS_NETLIST ?= $(firstword $(wildcard $(CHECKS_LAYOUT)/6_final.v) $(CHECKS_LAYOUT)/2_place.v)
CHECKS_SYNTH_NETLIST ?= $(BUILD)/synth/mangalore_bin.v
CHECKS_FLOORPLAN_DB ?= $(CHECKS_LAYOUT)/1_floorplan.odb
# the chains are stitched again after the clock tree, so a routed database has chains of its own
CHECKS_CHAINS ?= $(if $(findstring 2_place,$(CHECKS_DB)),$(CHECKS_LAYOUT)/chains.txt,$(CHECKS_LAYOUT)/3_cts_chains.txt)
CHECKS_CLOCK_DB ?= $(CHECKS_LAYOUT)/6_final.odb
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_COPIES = $(CHECKS_OUT)/cells
# the simulations run at each grade's period, since the macro models' read data expires after a
# fixed time; the layout checks don't depend on the period and run once
OWN_CHECKS_LAYOUT = scan-shift targets clock
OWN_CHECKS_PERIOD = four-state latency peak relock macro-clock
OWN_CHECKS = $(OWN_CHECKS_LAYOUT) $(foreach grade,$(GRADES),$(addsuffix @$(grade),$(OWN_CHECKS_PERIOD)))

# the grade of a simulation check and its design description, whose first clock gives the period
CHECK_GRADE ?= fast
CHECK_DESIGN = $(DESIGN_$(CHECK_GRADE))
CHECKS_SIM_OUT = $(CHECKS_OUT)/$(CHECK_GRADE)

# the requirement's peak rate
PEAK_LIMIT ?= 1.0

# draws of relock_second that align a relock with the second release check
RELOCK_LEAST ?= 9

# macro clock ports: a write and a read clock on each corner-turn file, one clock on each cache bank
MACRO_CLOCK_PORTS = 12

# faults that the macro clock check must catch, each a sed script and the file it changes
MACRO_CLOCK_FAULTS = gate_open:rtl/cturn.sv access_gated_off:rtl/pcache.sv

.PHONY: own-checks scan-shift four-state targets latency peak relock macro-clock macro-clock-faults clock \
  netlist-cells cells power-groups pin-currents

# every check runs, so that one failure hides no other
own-checks:
	@mkdir -p $(CHECKS_OUT); failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  case $$check in \
	    *@*) grade="CHECK_GRADE=$${check#*@}" ;; \
	    *) grade="" ;; \
	  esac; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $${check%@*} $$grade || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed" | tee $(CHECKS_OUT)/summary.txt; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)" | tee $(CHECKS_OUT)/summary.txt

# the kit models only RVT cells; the other flavours behave alike under their own names
netlist-cells:
	@rm -rf $(CELL_COPIES)
	@mkdir -p $(CELL_COPIES)
	@for flavour in R L SL; do \
	  for group in AO OA SIMPLE INVBUF; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_201020.v \
	      > $(CELL_COPIES)/$${group}_$$flavour.v || exit 1; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS)/empty.v > $(CELL_COPIES)/empty_$$flavour.v || exit 1; \
	done

# the layout is only read here, never rebuilt, so no rule names a layout file as a prerequisite
scan-shift: netlist-cells
	@for file in $(CHECKS_NETLIST) $(CHECKS_CHAINS); do \
	  test -f $$file || { echo "scan-shift: FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -rf $(CHECKS_OUT)/scan
	@mkdir -p $(CHECKS_OUT)/scan
	python3 scripts/scan_chains.py $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_OUT)/scan/chains.txt \
	  > $(CHECKS_OUT)/scan/chains.log 2>&1 || { cat $(CHECKS_OUT)/scan/chains.log; exit 1; }
	$(SCAN_SIM) tests/scan/scan_shift_tb.sv tests/netlist/sequential_cells.sv $(CELL_COPIES)/*.v \
	  sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv $(CHECKS_NETLIST) +chains=$(CHECKS_OUT)/scan/chains.txt \
	  > $(CHECKS_OUT)/scan/shift.log 2>&1; status=$$?; \
	grep -E '^chain|SCAN (PASS|FAIL)' $(CHECKS_OUT)/scan/shift.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(CHECKS_OUT)/scan/shift.log

four-state: netlist-cells
	@failed=0; \
	for design in rtl synth layout; do \
	  case $$design in \
	    rtl) simulator="$(BENCH_SIM)"; netlist="" ;; \
	    synth) simulator="$(GATE_SIM)"; netlist="--netlist $(CHECKS_SYNTH_NETLIST) --cells $(CELL_COPIES)" ;; \
	    layout) simulator="$(GATE_SIM)"; netlist="--netlist $(CHECKS_NETLIST) --cells $(CELL_COPIES)" ;; \
	  esac; \
	  echo "$$design:"; \
	  CHECK_SIM="$$simulator" python3 scripts/bench_runs.py --design $(CHECK_DESIGN) --out $(CHECKS_SIM_OUT)/four_state/$$design $$netlist \
	    --run "+test=registers" --run "+test=core_reset +seed=3" || failed=1; \
	done; \
	test $$failed -eq 0

latency:
	CHECK_SIM="$(BENCH_SIM)" python3 scripts/bench_runs.py --design $(CHECK_DESIGN) --out $(CHECKS_SIM_OUT)/latency --latency \
	  --extra tests/latency/latency_monitor.sv

# triangles placed at the corner turn over the peak case's burst
peak:
	CHECK_SIM="$(BENCH_SIM)" python3 scripts/bench_runs.py --design $(CHECK_DESIGN) --out $(CHECKS_SIM_OUT)/peak --run "+test=peak" \
	  --extra tests/peak/peak_monitor.sv --figure peak_triangles_per_cycle --at-least $(PEAK_LIMIT)

# relocks that the relock_second case brings to the second release check, one a draw
relock:
	CHECK_SIM="$(BENCH_SIM)" python3 scripts/bench_runs.py --design $(CHECK_DESIGN) --out $(CHECKS_SIM_OUT)/relock --run "+test=relock_second" \
	  --extra tests/relock/relock_monitor.sv --figure relocks_second_check --at-least $(RELOCK_LEAST)

# every macro access on a gated clock edge, and no gated edge without one, in every bench run
macro-clock:
	CHECK_SIM="$(BENCH_SIM)" python3 scripts/bench_runs.py --design $(CHECK_DESIGN) --out $(CHECKS_SIM_OUT)/macro_clock \
	  --extra tests/macro_clock/macro_clock_monitor.sv --macro-clocks $(MACRO_CLOCK_PORTS)

# each fault must fail the workload run through the monitor itself, not only through the bench
macro-clock-faults:
	@rm -rf $(CHECKS_SIM_OUT)/macro_clock_faults
	@failed=0; \
	for fault in $(MACRO_CLOCK_FAULTS); do \
	  name=$${fault%%:*}; file=$${fault#*:}; folder=$(CHECKS_SIM_OUT)/macro_clock_faults/$$name; \
	  mkdir -p $$folder; \
	  sed -f tests/macro_clock/$$name.sed $$file > $$folder/$$(basename $$file); \
	  if cmp -s $$file $$folder/$$(basename $$file); then \
	    echo "$$name: FAIL, tests/macro_clock/$$name.sed changes nothing in $$file"; failed=1; continue; \
	  fi; \
	  CHECK_SIM="$(BENCH_SIM)" python3 scripts/bench_runs.py --design $(CHECK_DESIGN) --out $$folder --run "+test=workload" \
	    --replace $$file=$$folder/$$(basename $$file) --extra tests/macro_clock/macro_clock_monitor.sv \
	    --macro-clocks $(MACRO_CLOCK_PORTS) > $$folder/check.log 2>&1; \
	  status=$$?; \
	  grep '^run ' $$folder/check.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^run .*MACRO CLOCK .* at [0-9]' $$folder/check.log; then \
	    echo "$$name: FAIL, the monitor did not catch the fault"; failed=1; \
	  else \
	    echo "$$name: caught"; \
	  fi; \
	done; \
	test $$failed -eq 0

targets:
	@for file in $(CHECKS_FLOORPLAN_DB) $(CHECKS_DB); do \
	  test -f $$file || { echo "targets: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_OUT)/targets
	@failed=0; \
	CHECK_STAGE=floorplan CHECK_DB=$(abspath $(CHECKS_FLOORPLAN_DB)) $(PNR) flow/check_placed.tcl \
	  > $(CHECKS_OUT)/targets/floorplan.log 2>&1 || failed=1; \
	grep -E '^check (aspect|utilization|summary)' $(CHECKS_OUT)/targets/floorplan.log; \
	CHECK_STAGE=placed CHECK_DB=$(abspath $(CHECKS_DB)) CHECK_CHAINS=$(abspath $(CHECKS_CHAINS)) $(PNR) flow/check_placed.tcl \
	  > $(CHECKS_OUT)/targets/layout.log 2>&1 || failed=1; \
	grep -E '^check (aspect|chain_|summary)' $(CHECKS_OUT)/targets/layout.log; \
	TARGETS_DB=$(abspath $(CHECKS_DB)) $(PNR) scripts/targets.tcl > $(CHECKS_OUT)/targets/flavours.log 2>&1 || failed=1; \
	grep -E '^(figure|target)' $(CHECKS_OUT)/targets/flavours.log; \
	grep -q '^check summary: [0-9]* passed, 0 failed' $(CHECKS_OUT)/targets/floorplan.log || failed=1; \
	grep -q '^check summary: [0-9]* passed, 0 failed' $(CHECKS_OUT)/targets/layout.log || failed=1; \
	grep -q '^target slvt_share: pass' $(CHECKS_OUT)/targets/flavours.log || failed=1; \
	test $$failed -eq 0

# insertion delay and skew of the built tree at both corners
clock:
	@for file in flow/clock_report.tcl $(CHECKS_CLOCK_DB); do \
	  test -f $$file || { echo "clock: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_OUT)/clock
	@failed=0; \
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $(CHECKS_CLOCK_DB)) $(PNR) flow/clock_report.tcl \
	    > $(CHECKS_OUT)/clock/$$corner.log 2>&1 || failed=1; \
	  grep '^clock' $(CHECKS_OUT)/clock/$$corner.log || { tail -5 $(CHECKS_OUT)/clock/$$corner.log; failed=1; }; \
	done; \
	test $$failed -eq 0

# cells by kind in the synthesized netlist and in the final database, a report with no limit
cells:
	@for file in $(CHECKS_SYNTH_NETLIST) $(CHECKS_DB); do \
	  test -f $$file || { echo "cells: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_OUT)/cell_counts
	@failed=0; \
	for design in synth layout; do \
	  case $$design in \
	    synth) source=$(abspath $(CHECKS_SYNTH_NETLIST)) ;; \
	    layout) source=$(abspath $(CHECKS_DB)) ;; \
	  esac; \
	  echo "$$design:"; \
	  CELLS_SOURCE=$$source $(PNR) scripts/cell_breakdown.tcl > $(CHECKS_OUT)/cell_counts/$$design.log 2>&1 || failed=1; \
	  grep '^cells' $(CHECKS_OUT)/cell_counts/$$design.log || { tail -5 $(CHECKS_OUT)/cell_counts/$$design.log; failed=1; }; \
	done; \
	test $$failed -eq 0

# power by cell group and by unit from a whole sign-off run, a report with no limit
POWER_SIGNOFF ?= $(BUILD)/signoff/full_fast
POWER_CLOCKS ?= clk cfg_clk

power-groups:
	@mkdir -p $(CHECKS_OUT)/power_groups
	set -o pipefail; python3 scripts/power_groups.py $(POWER_SIGNOFF) --limits signoff/$(TOP).limits.toml \
	  $(addprefix --clock ,$(POWER_CLOCKS)) | tee $(CHECKS_OUT)/power_groups/report.txt

# current through each M9 supply pin from the drop analysis of the same run, a report with no limit
pin-currents:
	@mkdir -p $(CHECKS_OUT)/pin_currents
	set -o pipefail; python3 scripts/pin_currents.py $(POWER_SIGNOFF) | tee $(CHECKS_OUT)/pin_currents/report.txt
