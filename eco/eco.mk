# ==============================================================================
# eco.mk : replay credit reserve revision from the routed base
# ==============================================================================

# Included from the project's root after flow/flow.mk and tools/equiv.mk.

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_VIEWS   := $(ECO_FLOW)/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# ==============================================================================
# Patched sources
# ==============================================================================

# The base's RTL, testbench, model and design description are copied and the
# patches applied in name order, so the base files stay as they were frozen.
# The copy's design.json then names the copied files.
ECO_BASE_SOURCES := $(RTL_FILES) $(sort $(wildcard rtl/macros/*.sv tb/*.sv tb/cells/*.sv model/*.sv)) \
                    design.json

inputs_eco_source := $(ECO_BASE_SOURCES) $(ECO_PATCHES) eco/eco.mk

$(ECO_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(ECO_DIR)/%.inputs $(ECO_FLOW)/%.inputs

$(ECO_SRC)/design.json: $(ECO_DIR)/eco_source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#' $@

ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco eco-source eco-synth eco-layout eco-gds eco-views eco-equiv

eco-source: $(ECO_SRC)/design.json

# ==============================================================================
# Synthesized netlists of the ECO revision
# ==============================================================================

# The same patch that the layout gets is made on the base's synthesized
# netlist, so that sign-off compares the routed ECO netlist with a netlist of
# the same structure. The patched RTL is also synthesised on its own, and its
# stage netlists guide the equivalence proof of the routed ECO netlist
# against the patched RTL.
$(ECO_DIR)/synth.inputs: $(ECO_SRC)/design.json FORCE
	@sha256sum $(ECO_RTL_FILES) constraints/func.sdc flow/settings.tcl tools/synth.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/rtl_synth/1_synth.v: $(ECO_DIR)/synth.inputs
	@mkdir -p $(ECO_DIR)/rtl_synth
	$(call synthesize,$@,$(ECO_DIR)/rtl_synth,$(SYNTH_THREADS),$(ECO_SRC)/rtl)

inputs_eco_synth := $(FLOW_DIR)/1_synth.v flow/eco_reserve_synth.tcl flow/eco_reserve_patch.tcl \
                    $(LAYOUT_COMMON)

$(ECO_DIR)/eco_synth.inputs: $(FLOW_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/eco_synth.inputs
	$(call run_layout,flow/eco_reserve_synth.tcl,$(ECO_DIR)/eco_synth.log,$(LAYOUT_THREADS))

eco-synth: $(ECO_DIR)/1_synth.v $(ECO_DIR)/rtl_synth/1_synth.v

# ==============================================================================
# Layout
# ==============================================================================

inputs_eco := $(FLOW_DIR)/11_finish.odb flow/eco_reserve.tcl flow/eco_reserve_patch.tcl $(CORNER_COMMON)

$(ECO_FLOW)/eco.inputs: $(FLOW_DIR)/11_finish.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_eco) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.inputs
	$(call run_layout,flow/eco_reserve.tcl,$(ECO_FLOW)/eco.log,$(LAYOUT_THREADS))

# The ECO script writes these beside its database. The recipe makes make
# read their dates again once the database is made, so that the GDS, pin
# table and spare list behind them are remade too.
$(ECO_FLOW)/eco.def $(ECO_FLOW)/eco.v $(ECO_FLOW)/eco_registers.map $(ECO_FLOW)/eco_spares.csv: $(ECO_FLOW)/eco.odb
	@test -f $@

$(ECO_FLOW)/rta.gds: $(ECO_FLOW)/eco.def flow/flow.mk
	$(call merge_gds,$(ECO_FLOW),eco.def)

eco-layout: $(ECO_FLOW)/eco.odb
eco-gds: $(ECO_FLOW)/rta.gds

# ==============================================================================
# Hand-off views
# ==============================================================================

$(ECO_VIEWS)/rta.spef: $(ECO_FLOW)/eco.odb flow/12_views.tcl constraints/func_case.sdc
	@mkdir -p $(ECO_VIEWS)
	VIEW_DB=$(ECO_FLOW)/eco.odb VIEW_DIR=$(ECO_VIEWS) \
	  $(call run_layout,flow/12_views.tcl,$(ECO_VIEWS)/12_views.log,$(LAYOUT_THREADS))

$(ECO_VIEWS)/rta.lef $(ECO_VIEWS)/rta.v $(ECO_VIEWS)/rta.sdc: $(ECO_VIEWS)/rta.spef

$(ECO_VIEWS)/rta_%.lib: $(ECO_VIEWS)/rta.spef flow/12_views_timing.tcl
	VIEW_DB=$(ECO_FLOW)/eco.odb VIEW_DIR=$(ECO_VIEWS) VIEW_CORNER=$* \
	  $(call run_layout,flow/12_views_timing.tcl,$(ECO_VIEWS)/12_views_$*.log,$(LAYOUT_THREADS))

$(ECO_VIEWS)/rta_shift.sdc: $(ECO_VIEWS)/rta.spef flow/12_views_shift.tcl constraints/shift.sdc
	VIEW_DB=$(ECO_FLOW)/eco.odb VIEW_DIR=$(ECO_VIEWS) \
	  $(call run_layout,flow/12_views_shift.tcl,$(ECO_VIEWS)/12_views_shift.log,$(LAYOUT_THREADS))

# The table is read from the ECO's own DEF, so that the hand-off shows its
# pins where the base has them.
$(ECO_VIEWS)/pin_order.csv: $(ECO_FLOW)/eco.def flow/pin_order.tcl flow/settings.tcl
	@mkdir -p $(ECO_VIEWS)
	VIEW_DEF=$(ECO_FLOW)/eco.def VIEW_DIR=$(ECO_VIEWS) \
	  openroad -threads 1 -no_init -no_splash -exit flow/pin_order.tcl > $(ECO_VIEWS)/pin_order.log 2>&1 \
	  || { tail -n 20 $(ECO_VIEWS)/pin_order.log; exit 1; }

# The spare list of the ECO names the function of each spare that it used.
$(ECO_VIEWS)/spares.csv: $(ECO_FLOW)/eco.def flow/spare_list.tcl flow/settings.tcl
	@mkdir -p $(ECO_VIEWS)
	VIEW_DEF=$(ECO_FLOW)/eco.def VIEW_DIR=$(ECO_VIEWS) \
	  openroad -threads 1 -no_init -no_splash -exit flow/spare_list.tcl > $(ECO_VIEWS)/spare_list.log 2>&1 \
	  || { tail -n 20 $(ECO_VIEWS)/spare_list.log; exit 1; }

eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/rta_$(corner).lib) \
           $(ECO_VIEWS)/rta.lef $(ECO_VIEWS)/rta.v $(ECO_VIEWS)/rta.sdc $(ECO_VIEWS)/rta_shift.sdc \
           $(ECO_VIEWS)/pin_order.csv $(ECO_VIEWS)/spares.csv $(ECO_FLOW)/rta.gds

# ==============================================================================
# Equivalence of the ECO netlists with the patched RTL
# ==============================================================================

# The routed netlist's RESERVE flop is a spare under its own name, which the
# proof reads under the register's RTL name (the ECO script's map).
eco-equiv: $(ECO_FLOW)/eco.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/rtl_synth/1_synth.v
	$(MAKE) equiv EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_NETLIST=$(ECO_FLOW)/eco.v \
	  EQUIV_RTL_DIR=$(ECO_SRC)/rtl EQUIV_SYNTH_STAMP=$(ECO_DIR)/synth.inputs \
	  EQUIV_HINTS=$(ECO_DIR)/rtl_synth/stages EQUIV_REGISTER_MAP=$(ECO_FLOW)/eco_registers.map
	$(MAKE) equiv EQUIV_DIR=$(ECO_DIR)/equiv_synth EQUIV_NETLIST=$(ECO_DIR)/1_synth.v \
	  EQUIV_RTL_DIR=$(ECO_SRC)/rtl EQUIV_SYNTH_STAMP=$(ECO_DIR)/synth.inputs \
	  EQUIV_HINTS=$(ECO_DIR)/rtl_synth/stages

eco: eco-source eco-synth eco-gds eco-views

# ==============================================================================
# Own checks on the ECO netlist
# ==============================================================================

ECO_CHECK_RTL = $(ECO_SRC)/rtl/rta_pkg.sv $(filter-out $(ECO_SRC)/rtl/rta_pkg.sv,$(ECO_RTL_FILES)) \
                $(MACRO_MODELS) tb/cells/icg_model.sv

.PHONY: eco-checks eco-wires eco-wires-fault

eco-checks: $(ECO_FLOW)/eco.v $(ECO_SRC)/design.json
	$(MAKE) scan-shift FINAL_NETLIST=$(ECO_FLOW)/eco.v STITCH_REPORT=$(FLOW_DIR)/6_scan_stitch.log \
	  SCAN_DIR=$(ECO_DIR)/scan_shift
	$(MAKE) four-state FINAL_NETLIST=$(ECO_FLOW)/eco.v FOUR_STATE_DIR=$(ECO_DIR)/four_state \
	  CHECK_RTL="$(ECO_CHECK_RTL)"
	$(MAKE) eco-wires eco-wires-fault

# The sign-off command's frozen check holds cells, places, the clock tree's
# cells and sinks, pins and the supply layers, but no signal or clock wire.
# tests/eco_wires.py compares every net's connections and wires in the
# routed base and the ECO: it lists the nets of the change, the neighbours
# whose wires the router moved and the layers redrawn, and fails on a clock
# net's wire, a special net or a layer above M7 that changed. A copy of the
# ECO's DEF with one clock wire moved a track must fail it.
ECO_WIRES_FAULT := $(ECO_DIR)/faults/eco_clock_wire.def

eco-wires: $(ECO_FLOW)/eco.def $(FLOW_DIR)/11_finish.def
	python3 tests/eco_wires.py $(FLOW_DIR)/11_finish.def $(ECO_FLOW)/eco.def --report $(ECO_FLOW)/eco_wires.rpt

eco-wires-fault: $(ECO_FLOW)/eco.def $(FLOW_DIR)/11_finish.def
	@mkdir -p $(dir $(ECO_WIRES_FAULT))
	@python3 tests/faults/plant_wire_fault.py $(ECO_FLOW)/eco.def $(ECO_WIRES_FAULT) > $(ECO_WIRES_FAULT:.def=.plant.log) 2>&1 \
	  || { cat $(ECO_WIRES_FAULT:.def=.plant.log); exit 1; }
	@$(call fault_planted,eco_clock_wire,$(ECO_WIRES_FAULT:.def=.plant.log))
	@python3 tests/eco_wires.py $(FLOW_DIR)/11_finish.def $(ECO_WIRES_FAULT) > $(ECO_WIRES_FAULT:.def=.log); \
	  status=$$?; grep '^FAIL' $(ECO_WIRES_FAULT:.def=.log) | $(call fault_seen,eco_clock_wire); \
	  if [ $$status = 1 ] && grep -q '^FAIL clock net .* has other wires than in the base' $(ECO_WIRES_FAULT:.def=.log); then \
	    echo "fault eco_clock_wire: rejected"; rm -f $(ECO_WIRES_FAULT); \
	  else \
	    echo "fault eco_clock_wire: not rejected (exit $$status)"; exit 1; \
	  fi

# ==============================================================================
# Picture of the spares that the ECO used
# ==============================================================================

# The script writes the picture as drawing commands, which convert renders.
$(ECO_FLOW)/eco_cells.png: $(ECO_FLOW)/eco.def $(ECO_FLOW)/eco_spares.csv flow/picture_eco.tcl flow/settings.tcl
	openroad -threads 1 -no_init -no_splash -exit flow/picture_eco.tcl > $(ECO_FLOW)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/picture.log; exit 1; }
	convert mvg:$(ECO_FLOW)/eco_cells.mvg +dither -colors 64 PNG8:$@

eco: $(ECO_FLOW)/eco_cells.png
