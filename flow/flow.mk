# ==============================================================================
# flow.mk : synthesis and layout stages, redone when their inputs change
# ==============================================================================

FLOW_DIR       := build/flow
SYNTH_DIR      := build/synth

SYNTH_THREADS  := 4
LAYOUT_THREADS := 8

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

# ==============================================================================
# Inputs by stage
# ==============================================================================

# A speed grade other than release 1.0's runs these rules again with its own
# folders, sources and settings file (flow/grade.mk).
RTL_DIR        := rtl
RTL_FILES      := $(sort $(wildcard $(RTL_DIR)/*.sv))
GRADE_SETTINGS :=
LAYOUT_COMMON  := flow/settings.tcl flow/common.tcl constraints/func.sdc constraints/flow.sdc tools/tools.mk \
                  $(GRADE_SETTINGS)

inputs_synth        := $(RTL_FILES) constraints/func.sdc flow/settings.tcl tools/synth.tcl tools/tools.mk \
                       $(GRADE_SETTINGS)
inputs_2_floorplan  := $(FLOW_DIR)/1_synth.v           flow/2_floorplan.tcl    $(LAYOUT_COMMON)
inputs_3_pdn        := $(FLOW_DIR)/2_floorplan.odb     flow/3_pdn.tcl          $(LAYOUT_COMMON)
inputs_4_scan_swap  := $(FLOW_DIR)/3_pdn.odb           flow/4_scan_swap.tcl    $(LAYOUT_COMMON)
inputs_5_global_place := $(FLOW_DIR)/4_scan_swap.odb   flow/5_global_place.tcl $(LAYOUT_COMMON)
inputs_6_scan_stitch  := $(FLOW_DIR)/5_global_place.odb flow/6_scan_stitch.tcl flow/spares.tcl \
                         $(LAYOUT_COMMON)
inputs_7_place      := $(FLOW_DIR)/6_scan_stitch.odb   flow/7_place.tcl        $(LAYOUT_COMMON)
inputs_picture      := $(FLOW_DIR)/7_place.def         flow/picture.tcl        flow/settings.tcl
inputs_ir_estimate  := $(FLOW_DIR)/7_place.odb         flow/ir_estimate.tcl    $(LAYOUT_COMMON)

CORNER_COMMON  := $(LAYOUT_COMMON) flow/corners.tcl $(LAYOUT_HOOKS)

inputs_8_cts           := $(FLOW_DIR)/7_place.odb         flow/8_cts.tcl           $(CORNER_COMMON)
inputs_9_global_route  := $(FLOW_DIR)/8_cts.odb           flow/9_global_route.tcl  $(CORNER_COMMON)
inputs_10_detail_route := $(FLOW_DIR)/9_global_route.odb  flow/10_detail_route.tcl $(CORNER_COMMON)
inputs_11_finish       := $(FLOW_DIR)/10_detail_route.odb flow/11_finish.tcl       $(CORNER_COMMON)
inputs_gds             := $(FLOW_DIR)/11_finish.def       flow/flow.mk
inputs_picture_routed  := $(FLOW_DIR)/11_finish.def       flow/picture_routed.tcl  flow/settings.tcl
inputs_picture_units   := $(FLOW_DIR)/11_finish.def       flow/picture_units.tcl   flow/settings.tcl flow/common.tcl

# A stage's stamp holds the hash of its inputs' content and is rewritten only
# when that hash changes, so new dates alone redo nothing.
$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PRECIOUS: $(FLOW_DIR)/%.inputs $(FLOW_DIR)/%.odb

$(foreach stage,2_floorplan 3_pdn 4_scan_swap 5_global_place 6_scan_stitch 7_place picture ir_estimate \
                8_cts 9_global_route 10_detail_route 11_finish gds picture_routed picture_units, \
  $(eval $(FLOW_DIR)/$(stage).inputs: $(filter $(FLOW_DIR)/%,$(inputs_$(stage)))))

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: synth floorplan pdn scan_swap global_place scan_stitch place ir_estimate \
        cts global_route detail_route finish gds

synth:        $(FLOW_DIR)/1_synth.v
floorplan:    $(FLOW_DIR)/2_floorplan.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
scan_swap:    $(FLOW_DIR)/4_scan_swap.odb
global_place: $(FLOW_DIR)/5_global_place.odb
scan_stitch:  $(FLOW_DIR)/6_scan_stitch.odb
place:        $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/place.png
ir_estimate:  $(FLOW_DIR)/ir_estimate.rpt
cts:          $(FLOW_DIR)/8_cts.odb
global_route: $(FLOW_DIR)/9_global_route.odb
detail_route: $(FLOW_DIR)/10_detail_route.odb
finish:       $(FLOW_DIR)/11_finish.odb $(FLOW_DIR)/routed.png $(FLOW_DIR)/units.png
gds:          $(FLOW_DIR)/rta.gds

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$@,$(SYNTH_DIR),$(SYNTH_THREADS),$(RTL_DIR))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(call run_layout,flow/$*.tcl,$(FLOW_DIR)/$*.log,$(LAYOUT_THREADS))

$(FLOW_DIR)/7_place.def $(FLOW_DIR)/7_place.v: $(FLOW_DIR)/7_place.odb

$(FLOW_DIR)/place.png: $(FLOW_DIR)/picture.inputs
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

$(FLOW_DIR)/ir_estimate.rpt: $(FLOW_DIR)/ir_estimate.inputs
	$(call run_layout,flow/ir_estimate.tcl,$(FLOW_DIR)/ir_estimate.log,$(LAYOUT_THREADS))

$(FLOW_DIR)/11_finish.def $(FLOW_DIR)/11_finish.v: $(FLOW_DIR)/11_finish.odb

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/picture_routed.inputs
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture_routed.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture_routed.log; exit 1; }
	convert $@ -colors 64 PNG8:$@

# The script writes the picture as drawing commands, which convert renders.
$(FLOW_DIR)/units.png: $(FLOW_DIR)/picture_units.inputs
	openroad -threads 1 -no_init -no_splash -exit flow/picture_units.tcl > $(FLOW_DIR)/picture_units.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture_units.log; exit 1; }
	convert mvg:$(FLOW_DIR)/units.mvg +dither -colors 64 PNG8:$@

# ==============================================================================
# GDS
# ==============================================================================

# The merge runs the kit's KLayout technology with its LEF paths counted from
# the DEF's own folder, because KLayout reads them from there and a DEF
# streamed with unresolved LEFs loses its vias with only a warning. Both
# paths are resolved through the build link first. The SRAM macros have no
# layout in the kit and stay empty cells.
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) folder of the DEF, which gets rta.gds, $(2) the DEF's file name
define merge_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(1)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(realpath $(1))
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rta \
  -rd in_def=$(realpath $(1))/$(2) -rd in_files="$(KIT_GDS)" -rd seal_file= \
  -rd out_file=$(realpath $(1))/rta.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -n 20 $(1)/gds.log; exit 1; }
@if grep -i 'warn' $(1)/gds.log | grep -iv 'GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU'; then \
  echo "the GDS merge warned, see $(1)/gds.log"; exit 1; fi
endef

$(FLOW_DIR)/rta.gds: $(FLOW_DIR)/gds.inputs
	$(call merge_gds,$(FLOW_DIR),11_finish.def)

# ==============================================================================
# Hand-off views
# ==============================================================================

VIEWS_DIR      := $(FLOW_DIR)/views
VIEW_CORNERS   := SS TT FF

inputs_12_views        := $(FLOW_DIR)/11_finish.odb $(FLOW_DIR)/11_finish.v flow/12_views.tcl \
                          constraints/func_case.sdc $(CORNER_COMMON)
inputs_12_views_timing := $(VIEWS_DIR)/rta.spef flow/12_views_timing.tcl constraints/func_case.sdc \
                          $(CORNER_COMMON)
inputs_12_views_shift  := $(VIEWS_DIR)/rta.spef flow/12_views_shift.tcl constraints/shift.sdc $(CORNER_COMMON)
inputs_pin_order       := $(FLOW_DIR)/11_finish.def flow/pin_order.tcl flow/settings.tcl
inputs_spare_list      := $(FLOW_DIR)/11_finish.def flow/spare_list.tcl flow/settings.tcl

$(foreach stage,12_views 12_views_timing 12_views_shift pin_order spare_list, \
  $(eval $(FLOW_DIR)/$(stage).inputs: $(filter $(FLOW_DIR)/%,$(inputs_$(stage)))))

.PHONY: views

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rta_$(corner).lib) \
       $(VIEWS_DIR)/rta.lef $(VIEWS_DIR)/rta.v $(VIEWS_DIR)/rta.spef $(VIEWS_DIR)/rta.sdc \
       $(VIEWS_DIR)/rta_shift.sdc \
       $(VIEWS_DIR)/pin_order.csv $(VIEWS_DIR)/spares.csv $(FLOW_DIR)/rta.gds

$(VIEWS_DIR)/rta.spef: $(FLOW_DIR)/12_views.inputs
	@mkdir -p $(VIEWS_DIR)
	$(call run_layout,flow/12_views.tcl,$(VIEWS_DIR)/12_views.log,$(LAYOUT_THREADS))

$(VIEWS_DIR)/rta.lef $(VIEWS_DIR)/rta.v $(VIEWS_DIR)/rta.sdc: $(VIEWS_DIR)/rta.spef

# Each corner's timing view is made in a session of its own.
$(VIEWS_DIR)/rta_%.lib: $(FLOW_DIR)/12_views_timing.inputs
	VIEW_CORNER=$* $(call run_layout,flow/12_views_timing.tcl,$(VIEWS_DIR)/12_views_$*.log,$(LAYOUT_THREADS))

$(VIEWS_DIR)/rta_shift.sdc: $(FLOW_DIR)/12_views_shift.inputs
	$(call run_layout,flow/12_views_shift.tcl,$(VIEWS_DIR)/12_views_shift.log,$(LAYOUT_THREADS))

$(VIEWS_DIR)/pin_order.csv: $(FLOW_DIR)/pin_order.inputs
	@mkdir -p $(VIEWS_DIR)
	openroad -threads 1 -no_init -no_splash -exit flow/pin_order.tcl > $(VIEWS_DIR)/pin_order.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/pin_order.log; exit 1; }

$(VIEWS_DIR)/spares.csv: $(FLOW_DIR)/spare_list.inputs
	@mkdir -p $(VIEWS_DIR)
	openroad -threads 1 -no_init -no_splash -exit flow/spare_list.tcl > $(VIEWS_DIR)/spare_list.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/spare_list.log; exit 1; }

# ==============================================================================
# Cells by stage and kind, hold buffers by class, power by group
# ==============================================================================

# CENSUS_POWER names a sign-off run's folder whose power check ran on this
# layout, for the power split.
CENSUS_STAGES  := 2_floorplan 4_scan_swap 5_global_place 6_scan_stitch 7_place 8_cts 9_global_route \
                  10_detail_route
CENSUS_DIR     := $(FLOW_DIR)/census
CENSUS_POWER   ?=

# half of release 1.2's 7,251 hold buffers (Plan, Section 18.4)
CENSUS_HOLD_MAX ?= 3625

.PHONY: census

$(CENSUS_DIR)/%.cells: $(FLOW_DIR)/%.odb flow/census.tcl
	@mkdir -p $(@D)
	CENSUS_DB=$< CENSUS_CELLS=$@ CENSUS_HOLD=$(CENSUS_DIR)/$*.hold \
	  $(call run_layout,flow/census.tcl,$(CENSUS_DIR)/$*.log,1)

census: $(foreach stage,$(CENSUS_STAGES),$(CENSUS_DIR)/$(stage).cells)
	python3 flow/layout_census.py $(CENSUS_DIR) --max-hold $(CENSUS_HOLD_MAX) $(if $(CENSUS_POWER),--power $(CENSUS_POWER)) \
	  > $(CENSUS_DIR)/census.txt || { cat $(CENSUS_DIR)/census.txt; exit 1; }
	@cat $(CENSUS_DIR)/census.txt
