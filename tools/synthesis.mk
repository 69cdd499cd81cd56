SHELL = /bin/bash

BUILD ?= build

SYNTH = gatesyn
PNR = laypnr -no_init -exit
SIM = poppy sim
EQUIV = eqcheck

TOP ?= mangalore_bin
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_PARAMETERS ?=
SYNTH_EFFORT ?= high

# slow corner of the kit, RVT and LVT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_VT ?= RVT LVT
CELL_GROUPS = INVBUF SIMPLE AO OA SEQ
SLOW_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
VT_TAG = $(patsubst %VT,%,$(SYNTH_VT))
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,$(VT_TAG),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

SYNTH_OUT = $(BUILD)/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST = $(SYNTH_OUT)/$(TOP).v

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)

# the core period of the constraints and the effort are variables, so a change of either reruns
# synthesis as a change of its files does: the stamp gets a new date only when one differs
$(SYNTH_OUT)/core_period.stamp: FORCE
	@mkdir -p $(@D)
	@echo "period $(CORE_PERIOD_PS) effort $(SYNTH_EFFORT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synthesis.tcl $(SYNTH_OUT)/core_period.stamp
	mkdir -p $(SYNTH_OUT)
	SYNTH_DIR=$(SYNTH_OUT) \
	SYNTH_TOP=$(TOP) \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) --run-record $(SYNTH_OUT)/run.json tools/synthesis.tcl 2>&1 | tee $(SYNTH_OUT)/synthesis.log; \
	test $${PIPESTATUS[0]} -eq 0

# equivalence of a netlist with the RTL
# the checker refuses paths through links and inputs beside its job, so it runs in the real folder
# with every input one level below
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_OUT ?= $(BUILD)/equivalence
EQUIV_PORTS_REMOVED ?= scan_out
EQUIV_JOB ?= tools/equivalence.yaml

# placement repair may use SLVT cells, so the check reads every flavour
EQUIV_VT = RVT LVT SLVT
EQUIV_LIBS = $(foreach vt,$(EQUIV_VT),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

equivalence: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_OUT)
	mkdir -p $(EQUIV_OUT)/in/lib
	$(SYNTH) ref --top $(TOP) $(addprefix -G,$(SYNTH_PARAMETERS)) \
		$(addprefix --lib ,$(EQUIV_LIBS) $(MACRO_LIBS)) \
		$(addprefix --remove-port ,$(EQUIV_PORTS_REMOVED)) \
		--findings $(EQUIV_OUT)/in/reference.found -o $(EQUIV_OUT)/in/reference.v $(EQUIV_RTL)
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_OUT)/in/netlist.v $(EQUIV_PORTS_REMOVED)
	cp -r $(SYNTH_OUT)/stages $(EQUIV_OUT)/in/stages
	for lib in $(EQUIV_LIBS) $(MACRO_LIBS); do \
		name=$$(basename $$lib .gz); \
		case $$lib in *.gz) gunzip -c $$lib > $(EQUIV_OUT)/in/lib/$$name ;; *) cp $$lib $(EQUIV_OUT)/in/lib/$$name ;; esac; \
	done
	sed "s/'UNIT'/'$(TOP)'/" $(EQUIV_JOB) > $(EQUIV_OUT)/job.yaml
	echo "liberty_files: [$$(cd $(EQUIV_OUT) && ls in/lib/*.lib | paste -sd, | sed 's/,/, /g')]" >> $(EQUIV_OUT)/job.yaml
	cd $$(realpath $(EQUIV_OUT)) && $(EQUIV) --config job.yaml 2>&1 | tee equivalence.log; \
	test $${PIPESTATUS[0]} -eq 0

# the last netlist of the placement flow against the RTL
.PHONY: equivalence-placed
equivalence-placed: $(BUILD)/layout/2_place.v
	$(MAKE) equivalence EQUIV_NETLIST=$(BUILD)/layout/2_place.v EQUIV_OUT=$(BUILD)/equivalence_placed

# the netlist against the RTL of another commit, read back from git into the build folder
# c91409e is the last change of the RTL before the slot states and live bits were packed
FROZEN_COMMIT ?= c91409e
FROZEN_DIR = $(BUILD)/frozen/$(FROZEN_COMMIT)
FROZEN_OUT ?= $(BUILD)/equivalence_frozen

.PHONY: equivalence-frozen
equivalence-frozen: $(EQUIV_NETLIST)
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)
	git show $(FROZEN_COMMIT):design.json > $(FROZEN_DIR)/design.json
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FROZEN_DIR)/design.json) \
		&& test -n "$$files" || exit 1; \
	for file in $$files; do \
		mkdir -p $(FROZEN_DIR)/$$(dirname $$file); \
		git show $(FROZEN_COMMIT):$$file > $(FROZEN_DIR)/$$file || exit 1; \
	done; \
	$(MAKE) equivalence EQUIV_RTL="$$(printf '$(FROZEN_DIR)/%s ' $$files)" EQUIV_OUT=$(FROZEN_OUT)

# a changed copy of the RTL proved equal to the RTL at the ports, from reset
# MUTANT is a folder of changed files, each taking the place of the RTL file of its name. The copy is
# synthesized on its own and its netlist goes through the equivalence job. MUTANT_TOP names a unit
# to compare alone, with its own clock and reset (tools/unit_equivalence.yaml).
MUTANT ?=
MUTANT_TOP ?= $(TOP)
MUTANT_OUT ?= $(BUILD)/mutants/$(notdir $(MUTANT))/$(MUTANT_TOP)
MUTANT_RTL = $(foreach file,$(RTL_FILES),$(firstword $(wildcard $(MUTANT)/$(notdir $(file))) $(file)))

.PHONY: mutant-equivalence
mutant-equivalence:
	@test -n "$(MUTANT)" && test -n "$(wildcard $(MUTANT)/*.sv)" || { echo "mutant-equivalence: FAIL, MUTANT names no folder of changed sources"; exit 1; }
ifeq ($(MUTANT_TOP),$(TOP))
	$(MAKE) synth SYNTH_OUT=$(MUTANT_OUT)/synth RTL_FILES="$(MUTANT_RTL)"
	$(MAKE) -o $(MUTANT_OUT)/synth/$(TOP).v equivalence SYNTH_OUT=$(MUTANT_OUT)/synth EQUIV_OUT=$(MUTANT_OUT)/equivalence
else
	mkdir -p $(MUTANT_OUT)
	echo "create_clock -name clk -period 937.5 [get_ports clk]" > $(MUTANT_OUT)/unit.sdc
	$(MAKE) synth TOP=$(MUTANT_TOP) SYNTH_OUT=$(MUTANT_OUT)/synth SYNTH_SDC=$(MUTANT_OUT)/unit.sdc RTL_FILES="$(MUTANT_RTL)"
	$(MAKE) -o $(MUTANT_OUT)/synth/$(MUTANT_TOP).v equivalence TOP=$(MUTANT_TOP) SYNTH_OUT=$(MUTANT_OUT)/synth \
		EQUIV_OUT=$(MUTANT_OUT)/equivalence EQUIV_PORTS_REMOVED= EQUIV_JOB=tools/unit_equivalence.yaml
endif

# the units that a change leaves alone, each synthesized alone from the current RTL and proved
# against its copy in a base commit; a unit whose file differs is listed as covered by the testbench
UNIT_BASE ?= 09acfd2
UNIT_BASE_DIR = $(BUILD)/base/$(UNIT_BASE)
UNIT_OUT ?= $(BUILD)/equivalence_units
UNITS ?= index_fetch ifc xform setup bintest packer regs reg_port cturn pcache
UNIT_BASE_RTL = $(addprefix $(UNIT_BASE_DIR)/,$(RTL_FILES))
UNIT_SOURCES ?= $(RTL_FILES)
.PHONY: equivalence-units
equivalence-units:
	rm -rf $(UNIT_BASE_DIR) $(UNIT_OUT)
	mkdir -p $(UNIT_BASE_DIR)/rtl $(UNIT_OUT)
	for file in $(RTL_FILES); do git show $(UNIT_BASE):$$file > $(UNIT_BASE_DIR)/$$file || exit 1; done
	@failed=""; \
	for unit in $(UNITS); do \
	  if ! cmp -s rtl/$$unit.sv $(UNIT_BASE_DIR)/rtl/$$unit.sv; then \
	    echo "$$unit: changed since $(UNIT_BASE), covered by the testbench alone" | tee -a $(UNIT_OUT)/summary.txt; \
	    continue; \
	  fi; \
	  out=$(UNIT_OUT)/$$unit; job=tools/unit_equivalence.yaml; \
	  mkdir -p $$out; \
	  echo "create_clock -name clk -period 937.5 [get_ports clk]" > $$out/unit.sdc; \
	  if [ $$unit = reg_port ]; then \
	    job=tools/unit_equivalence_cfg.yaml; \
	    echo "create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]" >> $$out/unit.sdc; \
	  fi; \
	  if $(MAKE) --no-print-directory synth TOP=$$unit SYNTH_OUT=$$out/synth SYNTH_SDC=$$out/unit.sdc \
	      RTL_FILES="$(UNIT_SOURCES)" > $$out/synth.log 2>&1 \
	    && $(MAKE) --no-print-directory -o $$out/synth/$$unit.v equivalence TOP=$$unit SYNTH_OUT=$$out/synth \
	      EQUIV_OUT=$$out/equivalence EQUIV_PORTS_REMOVED= EQUIV_JOB=$$job EQUIV_RTL="$(UNIT_BASE_RTL)" > $$out/equivalence.log 2>&1; then \
	    echo "$$unit: proved equal to $(UNIT_BASE)" | tee -a $(UNIT_OUT)/summary.txt; \
	  else \
	    echo "$$unit: FAIL, see $$out" | tee -a $(UNIT_OUT)/summary.txt; failed="$$failed $$unit"; \
	  fi; \
	done; \
	test -z "$$failed"
