# ==============================================================================
# grade.mk : the 1.2 GHz speed grade rta_1200
# ==============================================================================

# Included from the project's root after eco/eco.mk. The grade has the ECO
# revision's function and is built from synthesis in the release outline. Its
# stages are those of flow/flow.mk, run again in folders of its own with
# SPEED_GRADE at 1200, which selects the periods in the constraints and
# flow/settings_1200.tcl in the settings.

GRADE_DIR      := build/rta_1200
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_FLOW     := $(GRADE_DIR)/flow
GRADE_PATCHES  := $(sort $(wildcard grade/*.patch))

# ==============================================================================
# Sources
# ==============================================================================

# The ECO revision's patched copy, with the grade's own patches on top. The
# design description gets the grade's periods, so that every bench run is
# made at 0.83333 ns, and names the copied files.
inputs_grade_source := $(ECO_SRC)/design.json $(GRADE_PATCHES) flow/grade.mk

$(GRADE_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(GRADE_DIR)/%.inputs

$(GRADE_DIR)/grade_source.inputs: $(ECO_SRC)/design.json

$(GRADE_SRC)/design.json: $(GRADE_DIR)/grade_source.inputs
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cd $(ECO_SRC) && cp -r --parents rtl tb model design.json $(abspath $(GRADE_SRC))/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -i -e 's#"$(ECO_SRC)/#"$(GRADE_SRC)/#' \
	  -e 's#"period_ns": 0.94118#"period_ns": 0.83333#; s#"target_ns": 0.94118#"target_ns": 0.83333#' \
	  -e 's#"period_ns": 1.88236#"period_ns": 1.66667#; s#"target_ns": 1.88236#"target_ns": 1.66667#' $@
	@test $$(grep -c '0\.83333\|1\.66667' $@) -eq 4 || { echo "grade: the periods of $@ were not set"; exit 1; }

.PHONY: grade-source grade-synth grade-place grade grade-views grade-census grade-checks grade-equiv

grade-source: $(GRADE_SRC)/design.json

# ==============================================================================
# Flow
# ==============================================================================

# $(1) targets of flow/flow.mk, made for the grade
grade_make = SPEED_GRADE=1200 $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_FLOW) SYNTH_DIR=$(GRADE_DIR)/synth \
             RTL_DIR=$(GRADE_SRC)/rtl GRADE_SETTINGS=flow/settings_1200.tcl $(1)

grade-synth: grade-source
	$(call grade_make,synth)

grade-place: grade-source
	$(call grade_make,place)

grade: grade-source
	$(call grade_make,finish gds views)

grade-views: grade

# half of release 1.2's 8,409 hold buffers in the grade (Plan, Section 18.4)
grade-census: grade-source
	$(call grade_make,census CENSUS_HOLD_MAX=4204)

# ==============================================================================
# Own checks on the grade's layout
# ==============================================================================

GRADE_CHECK_RTL = $(GRADE_SRC)/rtl/rta_pkg.sv \
                  $(filter-out $(GRADE_SRC)/rtl/rta_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv))) \
                  $(MACRO_MODELS) tb/cells/icg_model.sv

grade-checks: grade-source
	$(MAKE) scan-shift scan-shift-fault FINAL_NETLIST=$(GRADE_FLOW)/11_finish.v \
	  STITCH_REPORT=$(GRADE_FLOW)/6_scan_stitch.log SCAN_DIR=$(GRADE_DIR)/scan_shift
	$(MAKE) four-state FINAL_NETLIST=$(GRADE_FLOW)/11_finish.v FOUR_STATE_DIR=$(GRADE_DIR)/four_state \
	  CHECK_RTL="$(GRADE_CHECK_RTL)"
	SPEED_GRADE=1200 $(MAKE) check-layout LAYOUT_DEF=$(GRADE_FLOW)/7_place.def \
	  SYNTH_NETLIST=$(GRADE_FLOW)/1_synth.v CHECK_DIR=$(GRADE_DIR)/checks

# The routed netlist against the grade's RTL
grade-equiv: grade-source
	$(MAKE) equiv EQUIV_DIR=$(GRADE_DIR)/equiv EQUIV_NETLIST=$(GRADE_FLOW)/11_finish.v \
	  EQUIV_RTL_DIR=$(GRADE_SRC)/rtl EQUIV_SYNTH_STAMP=$(GRADE_FLOW)/synth.inputs \
	  EQUIV_HINTS=$(GRADE_DIR)/synth/stages
