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

RTL_FILES      := $(sort $(wildcard rtl/*.sv))
LAYOUT_COMMON  := flow/settings.tcl flow/common.tcl constraints/func.sdc tools/tools.mk

inputs_synth        := $(RTL_FILES) constraints/func.sdc flow/settings.tcl tools/synth.tcl tools/tools.mk
inputs_2_floorplan  := $(FLOW_DIR)/1_synth.v           flow/2_floorplan.tcl    $(LAYOUT_COMMON)
inputs_3_pdn        := $(FLOW_DIR)/2_floorplan.odb     flow/3_pdn.tcl          $(LAYOUT_COMMON)
inputs_4_scan_swap  := $(FLOW_DIR)/3_pdn.odb           flow/4_scan_swap.tcl    $(LAYOUT_COMMON)
inputs_5_global_place := $(FLOW_DIR)/4_scan_swap.odb   flow/5_global_place.tcl $(LAYOUT_COMMON)
inputs_6_scan_stitch  := $(FLOW_DIR)/5_global_place.odb flow/6_scan_stitch.tcl $(LAYOUT_COMMON)
inputs_7_place      := $(FLOW_DIR)/6_scan_stitch.odb   flow/7_place.tcl        $(LAYOUT_COMMON)
inputs_picture      := $(FLOW_DIR)/7_place.def         flow/picture.tcl        flow/settings.tcl
inputs_ir_estimate  := $(FLOW_DIR)/7_place.odb         flow/ir_estimate.tcl    $(LAYOUT_COMMON)

# A stage's stamp holds the hash of its inputs' content and is rewritten only
# when that hash changes, so new dates alone redo nothing.
$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PRECIOUS: $(FLOW_DIR)/%.inputs $(FLOW_DIR)/%.odb

$(foreach stage,2_floorplan 3_pdn 4_scan_swap 5_global_place 6_scan_stitch 7_place picture ir_estimate, \
  $(eval $(FLOW_DIR)/$(stage).inputs: $(filter $(FLOW_DIR)/%,$(inputs_$(stage)))))

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: synth floorplan pdn scan_swap global_place scan_stitch place ir_estimate

synth:        $(FLOW_DIR)/1_synth.v
floorplan:    $(FLOW_DIR)/2_floorplan.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
scan_swap:    $(FLOW_DIR)/4_scan_swap.odb
global_place: $(FLOW_DIR)/5_global_place.odb
scan_stitch:  $(FLOW_DIR)/6_scan_stitch.odb
place:        $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/place.png
ir_estimate:  $(FLOW_DIR)/ir_estimate.rpt

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$@,$(SYNTH_DIR),$(SYNTH_THREADS))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(call run_layout,flow/$*.tcl,$(FLOW_DIR)/$*.log,$(LAYOUT_THREADS))

$(FLOW_DIR)/7_place.def $(FLOW_DIR)/7_place.v: $(FLOW_DIR)/7_place.odb

$(FLOW_DIR)/place.png: $(FLOW_DIR)/picture.inputs
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

$(FLOW_DIR)/ir_estimate.rpt: $(FLOW_DIR)/ir_estimate.inputs
	$(call run_layout,flow/ir_estimate.tcl,$(FLOW_DIR)/ir_estimate.log,$(LAYOUT_THREADS))
