BUILD ?= build
LAYOUT := $(BUILD)/layout
PNR ?= laypnr -no_init -exit
PICTURE_TOOL ?= openroad
LAYOUT_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(BUILD)/synth/mangalore_bin.v
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

export PLATFORM_DIR LAYOUT_THREADS
export LAYOUT_DIR = $(abspath $(LAYOUT))
export LAYOUT_NETLIST = $(abspath $(NETLIST))
export LAYOUT_SDC = $(abspath $(SDC))
export LAYOUT_SHIFT_SDC = $(abspath $(SHIFT_SDC))

.PHONY: floorplan global_place place place_check cts route eco final gds views clock_report layout-inputs

# a stage reruns only when the content of its inputs changes: its stamp holds their
# checksums and gets a new date only when one of them differs
define content_stamp
$(LAYOUT)/$(1).stamp: $(2) layout-inputs
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@echo "threads $(LAYOUT_THREADS) platform $(PLATFORM_DIR) period $(CORE_PERIOD_PS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# a fourth argument names the lines of the log that the stage prints as its summary
define layout_stage
$(call content_stamp,$(1),$(2))

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).stamp
	$(PNR) flow/$(3).tcl > $(LAYOUT)/$(1).log 2>&1 || \
	  { rm -f $$@; tail -30 $(LAYOUT)/$(1).log; exit 1; }
	$(if $(4),grep -E '$(4)' $(LAYOUT)/$(1).log > $(LAYOUT)/$(1)_summary.log || \
	  { rm -f $$@; echo "$(1): no summary in its log"; exit 1; }; cat $(LAYOUT)/$(1)_summary.log)
endef

$(eval $(call layout_stage,1_1_floorplan,flow/floorplan.tcl flow/kit.tcl $(NETLIST),floorplan))
$(eval $(call layout_stage,1_2_scan_swap,flow/scan_swap.tcl flow/kit.tcl $(LAYOUT)/1_1_floorplan.odb,scan_swap))
$(eval $(call layout_stage,1_3_pins,flow/pins.tcl flow/kit.tcl $(LAYOUT)/1_2_scan_swap.odb,pins))
$(eval $(call layout_stage,1_floorplan,flow/pdn.tcl flow/kit.tcl $(LAYOUT)/1_3_pins.odb,pdn))
$(eval $(call layout_stage,2_1_global_place,flow/global_place.tcl flow/kit.tcl flow/design_checks.tcl $(SDC) $(LAYOUT)/1_floorplan.odb,global_place))
$(eval $(call layout_stage,2_2_scan_stitch,flow/scan_stitch.tcl flow/kit.tcl flow/design_checks.tcl $(SDC) $(LAYOUT)/2_1_global_place.odb,scan_stitch))
$(eval $(call layout_stage,2_place,flow/place.tcl flow/kit.tcl flow/design_checks.tcl $(SDC) $(LAYOUT)/2_2_scan_stitch.odb,place))
$(eval $(call layout_stage,3_cts,flow/cts.tcl flow/scan_restitch.tcl flow/kit.tcl flow/design_checks.tcl $(SDC) $(SHIFT_SDC) $(LAYOUT)/2_place.odb,cts))
$(eval $(call layout_stage,4_route,flow/route.tcl flow/kit.tcl flow/design_checks.tcl $(SDC) $(SHIFT_SDC) $(LAYOUT)/3_cts.odb,route))
$(eval $(call layout_stage,5_eco,flow/eco.tcl flow/kit.tcl flow/design_checks.tcl $(SDC) $(SHIFT_SDC) $(LAYOUT)/4_route.odb,eco,^eco:))
$(eval $(call layout_stage,6_final,flow/finish.tcl flow/kit.tcl flow/design_checks.tcl $(SDC) $(SHIFT_SDC) $(LAYOUT)/5_eco.odb,finish))

# GDS from the final DEF and the kit's cell layouts; the SRAM macros have none and stay empty
GDS_PYTHON ?= $(PYTHON_EXE)
GDS_ALLOW_EMPTY ?= ^(fakeram_256x64|fakeregfile_64x64)$$
$(LAYOUT)/6_final.gds.stamp: flow/gds.py $(LAYOUT)/6_final.odb
	@md5sum flow/gds.py $(LAYOUT)/6_final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT)/6_final.gds: $(LAYOUT)/6_final.gds.stamp
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(GDS_PYTHON) flow/gds.py $(LAYOUT)/6_final.def $@ > $(LAYOUT)/6_final_gds.log 2>&1 || \
	  { rm -f $@; tail -20 $(LAYOUT)/6_final_gds.log; exit 1; }

# the block's abstract and its timing model at each corner, for the top. Every corner has a
# session of its own, because with both loaded the fast model takes the slow clock-to-output.
# The constraints lose their driving cells, which the model would otherwise add to every arc.
$(LAYOUT)/views.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

define view_corner
$(call content_stamp,views_$(1),flow/views.tcl flow/kit.tcl flow/design_checks.tcl $(LAYOUT)/views.sdc $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.spef)

$(LAYOUT)/mangalore_bin_$(2).lib: $(LAYOUT)/views_$(1).stamp
	VIEW_CORNER=$(1) VIEW_SDC=$(LAYOUT_DIR)/views.sdc $(PNR) flow/views.tcl > $(LAYOUT)/views_$(1).log 2>&1 || \
	  { rm -f $$@; tail -30 $(LAYOUT)/views_$(1).log; exit 1; }
endef

$(eval $(call view_corner,slow,ss))
$(eval $(call view_corner,fast,ff))
$(LAYOUT)/mangalore_bin.lef: $(LAYOUT)/mangalore_bin_ss.lib ;

# insertion delay and skew of clk at each corner, on the final database unless CLOCK_DB names another
CLOCK_DB ?= $(LAYOUT_DIR)/6_final.odb
clock_report: $(LAYOUT)/6_final.odb
	@status=0; for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) $(PNR) flow/clock_report.tcl > $(LAYOUT)/clock_$$corner.log 2>&1 || status=1; \
	  grep '^clock' $(LAYOUT)/clock_$$corner.log || tail -5 $(LAYOUT)/clock_$$corner.log; \
	done; test $$status -eq 0

# the router's database is unreadable for the picture tool, so it reads the DEF
$(LAYOUT)/place.png: $(LAYOUT)/2_place.odb flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/2_place.def PICTURE=$(LAYOUT_DIR)/place_full.png \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(LAYOUT)/place_picture.log 2>&1 || \
	  { tail -20 $(LAYOUT)/place_picture.log; exit 1; }
	python3 flow/shrink_picture.py $(LAYOUT)/place_full.png $@

$(LAYOUT)/route.png: $(LAYOUT)/6_final.odb flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE=$(LAYOUT_DIR)/route_full.png PICTURE_WIRES=1 \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(LAYOUT)/route_picture.log 2>&1 || \
	  { tail -20 $(LAYOUT)/route_picture.log; exit 1; }
	python3 flow/shrink_picture.py $(LAYOUT)/route_full.png $@

# each stage writes its DEF beside its database, placement its netlist too, and the last
# stage its parasitics
$(LAYOUT)/%.def: $(LAYOUT)/%.odb ;
$(LAYOUT)/2_place.v: $(LAYOUT)/2_place.odb ;
$(LAYOUT)/6_final.spef: $(LAYOUT)/6_final.odb ;

floorplan: $(LAYOUT)/1_floorplan.odb
global_place: $(LAYOUT)/2_1_global_place.odb
place: $(LAYOUT)/2_place.odb $(LAYOUT)/place.png place_check
cts: $(LAYOUT)/3_cts.odb
route: $(LAYOUT)/4_route.odb
eco: $(LAYOUT)/5_eco.odb
final: $(LAYOUT)/6_final.odb $(LAYOUT)/route.png
gds: $(LAYOUT)/6_final.gds
views: $(LAYOUT)/mangalore_bin.lef $(LAYOUT)/mangalore_bin_ss.lib $(LAYOUT)/mangalore_bin_ff.lib

place_check: $(LAYOUT)/1_floorplan.odb $(LAYOUT)/2_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(LAYOUT_DIR)/1_floorplan.odb $(PNR) flow/check_placed.tcl \
	  > $(LAYOUT)/check_floorplan.log 2>&1; status=$$?; grep '^check' $(LAYOUT)/check_floorplan.log; \
	  test $$status -eq 0
	CHECK_STAGE=placed CHECK_DB=$(LAYOUT_DIR)/2_place.odb $(PNR) flow/check_placed.tcl \
	  > $(LAYOUT)/check_placed.log 2>&1; status=$$?; grep '^check' $(LAYOUT)/check_placed.log; \
	  test $$status -eq 0

# setup paths at the slow corner by class, with the worst of each in full: on the final database
# with its parasitics by default, or on another stage's (PATHS_STAGE) with estimated wires, or
# with PATHS_WIRES=global_routing on global routes. The database is only read, never rebuilt.
PATHS_STAGE ?= 6_final
PATHS_WIRES ?= placement
PATHS_BELOW ?= 40
PATHS_OUT = $(LAYOUT)/paths_$(PATHS_STAGE)$(if $(filter global_routing,$(PATHS_WIRES)),_global_route)
.PHONY: path-classes
path-classes:
	@test -f $(LAYOUT)/$(PATHS_STAGE).odb || { echo "path-classes: FAIL, $(LAYOUT)/$(PATHS_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(PATHS_OUT)
	PATHS_DB=$(LAYOUT_DIR)/$(PATHS_STAGE).odb PATHS_SPEF=$(if $(filter 6_final,$(PATHS_STAGE)),$(LAYOUT_DIR)/6_final.spef) \
	PATHS_WIRES=$(PATHS_WIRES) PATHS_BELOW=$(PATHS_BELOW) PATHS_OUT=$(abspath $(PATHS_OUT)) \
	  $(PNR) flow/path_classes.tcl > $(PATHS_OUT)/paths.log 2>&1 || { tail -20 $(PATHS_OUT)/paths.log; exit 1; }
	@cat $(PATHS_OUT)/classes.txt
