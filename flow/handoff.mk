# ==============================================================================
# handoff.mk : hand-off package of each revision
# ==============================================================================

# Included from the project's root after flow/flow.mk, eco/eco.mk and
# flow/grade.mk.

HANDOFF_DIR       := build/handoff
HANDOFF_REVISIONS := rta rta_eco rta_1200
HANDOFF_MODES     := func shift

HANDOFF_VIEWS     := rta.lef rta.v rta.spef rta.sdc rta_shift.sdc pin_order.csv spares.csv \
                     $(foreach corner,$(VIEW_CORNERS),rta_$(corner).lib)

# ==============================================================================
# Revisions
# ==============================================================================

handoff_database_rta     := $(FLOW_DIR)/11_finish.odb
handoff_gds_rta          := $(FLOW_DIR)/rta.gds
handoff_views_rta        := $(VIEWS_DIR)
handoff_sources_rta      := .
handoff_signoff_rta      := build/signoff/full
handoff_config_rta       := signoff/rta.toml

handoff_database_rta_eco := $(ECO_FLOW)/eco.odb
handoff_gds_rta_eco      := $(ECO_FLOW)/rta.gds
handoff_views_rta_eco    := $(ECO_VIEWS)
handoff_sources_rta_eco  := $(ECO_SRC)
handoff_signoff_rta_eco  := build/signoff/eco
handoff_config_rta_eco   := signoff/rta_eco.toml

handoff_database_rta_1200 := $(GRADE_FLOW)/11_finish.odb
handoff_gds_rta_1200      := $(GRADE_FLOW)/rta.gds
handoff_views_rta_1200    := $(GRADE_FLOW)/views
handoff_sources_rta_1200  := $(GRADE_SRC)
handoff_signoff_rta_1200  := build/signoff/grade
handoff_config_rta_1200   := signoff/rta_1200.toml

$(foreach revision,rta rta_eco, \
  $(eval handoff-$(revision): $(handoff_database_$(revision)) $(handoff_gds_$(revision)) \
                              $(addprefix $(handoff_views_$(revision))/,$(HANDOFF_VIEWS))))

# The ECO's and the grade's pin tables must equal the base's.
handoff_base_pins_rta_eco  := $(VIEWS_DIR)/pin_order.csv
handoff_base_pins_rta_1200 := $(VIEWS_DIR)/pin_order.csv

handoff-rta_eco: $(ECO_SRC)/design.json $(handoff_base_pins_rta_eco)

# The grade's layout and views are made by its own run of the flow's rules.
handoff-rta_1200: grade $(handoff_base_pins_rta_1200)

# ==============================================================================
# Sign-off reports
# ==============================================================================

# Worst paths and check tables of every mode and corner, and the static drop
# of each supply net with the voltage at each instance. report.json holds the
# verdict, figures and items, and the checksum of every input of the run.
HANDOFF_TIMING_REPORTS := setup hold min_pulse_width min_period max_skew max_slew max_capacitance max_fanout
HANDOFF_SIGNOFF_FILES  := report.json \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach report,$(HANDOFF_TIMING_REPORTS), \
    timing/$(mode)/$(corner)/$(report).rpt))) \
  $(foreach net,VDD VSS,ir/$(net).log ir/$(net).voltage.csv)
HANDOFF_SIGNOFF_CHECKS := slack ir

handoff_failed_checks = import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
  print(" ".join(name for name in sys.argv[2:] if checks.get(name, {}).get("status") != "pass"))
handoff_inputs        = import json, sys; \
  print("\n".join(f"{digest}  {name}" for name, digest in json.load(open(sys.argv[1]))["inputs"].items()))
handoff_verdict       = import json, sys; print(json.load(open(sys.argv[1]))["verdict"])

# $(1) revision. A missing run or report stops the package, and so does a
# check behind the reports that did not pass.
define check_signoff
folder=$(handoff_signoff_$(1)); \
rerun="make signoff, or signoff run $(handoff_config_$(1)) --only timing,power,ir -j 4 --out $$folder"; \
if [ ! -d $$folder ]; then \
  echo "handoff: $(1) has no sign-off run in $$folder; run $$rerun"; exit 1; \
fi; \
if [ ! -f $$folder/report.json ]; then \
  echo "handoff: the sign-off run of $(1) in $$folder has no report.json, so it did not finish; run $$rerun"; exit 1; \
fi; \
missing=""; \
for file in $(HANDOFF_SIGNOFF_FILES); do \
  [ -f $$folder/$$file ] || missing="$$missing $$file"; \
done; \
if [ -n "$$missing" ]; then \
  echo "handoff: the sign-off run of $(1) in $$folder lacks:$$missing"; \
  echo "handoff: run $$rerun"; exit 1; \
fi; \
failed=$$(python3 -c '$(handoff_failed_checks)' $$folder/report.json $(HANDOFF_SIGNOFF_CHECKS)) || exit 1; \
if [ -n "$$failed" ]; then \
  echo "handoff: in the sign-off run of $(1) in $$folder, these checks did not pass: $$failed"; exit 1; \
fi
endef

# $(1) revision. Every file that the sign-off run read must be unchanged, so
# that its reports are those of the views packaged with them.
define check_signoff_inputs
folder=$(handoff_signoff_$(1)); \
sums=$$(python3 -c '$(handoff_inputs)' $$folder/report.json) || exit 1; \
changed=$$(echo "$$sums" | sha256sum --check --quiet 2> /dev/null | cut -d : -f 1); \
if [ -n "$$changed" ]; then \
  echo "handoff: the sign-off run of $(1) in $$folder is older than these files:" $$changed; \
  echo "handoff: run make signoff again"; exit 1; \
fi
endef

# ==============================================================================
# Packages
# ==============================================================================

HANDOFF_TARGETS := $(addprefix handoff-,$(HANDOFF_REVISIONS))

.PHONY: handoff handoff-check $(HANDOFF_TARGETS) $(addprefix handoff-check-,$(HANDOFF_REVISIONS))

# The sign-off runs are checked before anything is built, so that a missing
# report stops the target at once. The packages of an earlier run are
# removed first, so that a failed run leaves none.
handoff:
	@rm -rf $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory handoff-check
	@$(MAKE) --no-print-directory $(HANDOFF_TARGETS)

handoff-check: $(addprefix handoff-check-,$(HANDOFF_REVISIONS))

$(addprefix handoff-check-,$(HANDOFF_REVISIONS)): handoff-check-%:
	@$(call check_signoff,$*)

$(HANDOFF_TARGETS): private package = $(HANDOFF_DIR)/$*.part
$(HANDOFF_TARGETS): private view_dir = $(handoff_views_$*)

# Each package is made in a folder of its own and renamed when complete. Its
# three timing views must be in corner order (tests/view_corners.py). The
# ECO's pin table is read from its own DEF and must match the base's below
# its first line, which names the DEF. The kit's extraction rules hold one
# process model, so the one SPEF file is copied under each corner's name.
$(HANDOFF_TARGETS): handoff-%:
	@rm -rf $(HANDOFF_DIR)/$* $(package)
	@$(call check_signoff,$*)
	@$(call check_signoff_inputs,$*)
	@mkdir -p $(HANDOFF_DIR); \
	  python3 tests/view_corners.py $(foreach corner,SS TT FF,$(view_dir)/rta_$(corner).lib) > $(HANDOFF_DIR)/$*.views.log; \
	  status=$$?; grep -E '^(FAIL|compared)' $(HANDOFF_DIR)/$*.views.log; \
	  [ $$status = 0 ] || { echo "handoff: the timing views of $* in $(view_dir) are not in corner order"; exit 1; }
	$(if $(handoff_base_pins_$*),@if [ "$$(tail -n +2 $(handoff_base_pins_$*))" != "$$(tail -n +2 $(view_dir)/pin_order.csv)" ]; then \
	  echo "handoff: the link pins of $(view_dir)/pin_order.csv differ from $(handoff_base_pins_$*)"; exit 1; fi)

	mkdir -p $(addprefix $(package)/,layout abstract liberty netlist parasitics constraints signoff)
	cp $(handoff_database_$*) $(package)/layout/rta.odb
	cp $(handoff_gds_$*) $(package)/layout/rta.gds
	cp $(view_dir)/rta.lef $(package)/abstract/
	cp $(foreach corner,$(VIEW_CORNERS),$(view_dir)/rta_$(corner).lib) $(package)/liberty/
	cp $(view_dir)/rta.v $(package)/netlist/
	for corner in $(VIEW_CORNERS); do cp $(view_dir)/rta.spef $(package)/parasitics/rta_$$corner.spef; done
	cp $(view_dir)/rta.sdc $(package)/constraints/rta_func.sdc
	cp $(view_dir)/rta_shift.sdc $(package)/constraints/rta_shift.sdc
	cp $(view_dir)/pin_order.csv $(view_dir)/spares.csv $(package)/
	cd $(handoff_sources_$*) && cp --parents rtl/*.sv rtl/macros/*.sv $(abspath $(package))/
	cd $(handoff_signoff_$*) && cp --parents $(HANDOFF_SIGNOFF_FILES) $(abspath $(package))/signoff/

	commit=$$(git rev-parse --short HEAD 2> /dev/null || echo unknown); \
	[ $$commit = unknown ] || git diff --quiet HEAD || commit="$$commit with uncommitted changes"; \
	verdict=$$(python3 -c '$(handoff_verdict)' $(handoff_signoff_$*)/report.json) || exit 1; \
	checks=$$(echo $(HANDOFF_SIGNOFF_CHECKS) | sed 's/ /, /g'); \
	sed -e '/^#/d' -e "s|@REVISION@|$*|" -e "s|@COMMIT@|$$commit|" -e "s|@SIGNOFF@|$(handoff_signoff_$*)|" \
	  -e "s|@CONFIG@|$(handoff_config_$*)|" -e "s|@VERDICT@|$$verdict|" -e "s|@CHECKS@|$$checks|" \
	  flow/handoff_notes.txt > $(package)/NOTES.txt

	cd $(package) && { echo "file,bytes,sha256"; \
	  find . -type f ! -name MANIFEST.csv -printf '%P\n' | LC_ALL=C sort | while read -r file; do \
	    echo "$$file,$$(stat -c %s $$file),$$(sha256sum < $$file | cut -c 1-64)"; done; } > MANIFEST.csv
	mv $(package) $(HANDOFF_DIR)/$*
	@echo "handoff: $(HANDOFF_DIR)/$* holds $$(($$(wc -l < $(HANDOFF_DIR)/$*/MANIFEST.csv) - 1)) files and MANIFEST.csv"
