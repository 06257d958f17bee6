# ==============================================================================
# checks.mk : scan shift and four-state reset checks
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

FLOW_HOME      ?= /opt/orfs/flow
SCAN_DIR       := build/scan_shift
FOUR_STATE_DIR := build/four_state
FINAL_NETLIST  ?= build/flow/11_finish.v
STITCH_REPORT  ?= build/flow/6_scan_stitch.log

# The kit's cell models are RVT only. The threshold flavour does not change a
# cell's function, so a netlist copy names every cell by its RVT twin.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                  $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS   := rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv
CHECK_RTL      := rtl/rta_pkg.sv $(filter-out rtl/rta_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                  $(MACRO_MODELS) tb/cells/icg_model.sv

.PHONY: scan-shift scan-shift-fault four-state four-state-fault

elapsed = awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $(1) }"

# ------------------------------------------------------------------------------
# Scan shift through every chain of a netlist
# ------------------------------------------------------------------------------

# $(1) netlist, $(2) work folder. The trace gives each chain's length and
# polarity, and the simulation checks them; status is 0 only when both pass.
define scan_shift_check
mkdir -p $(2); \
status=0; \
for file in $(1) $(STITCH_REPORT) $(CELL_MODELS) $(MACRO_MODELS); do \
  test -f $$file || { echo "FAIL missing $$file"; status=1; }; \
done; \
if [ $$status = 0 ]; then \
  start=$$(date +%s.%N); \
  tclsh tests/scan_shift/trace_chains.tcl $(1) $(STITCH_REPORT) $(2)/chains.f > $(2)/trace.log 2>&1 || status=1; \
  cat $(2)/trace.log; \
  echo "trace took $$($(call elapsed,$$start)) s"; \
  start=$$(date +%s.%N); \
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)/netlist_rvt.v; \
  printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(2)/netlist_rvt.v tests/scan_shift/scan_shift_tb.sv \
    > $(2)/sources.f; \
  cat $(2)/chains.f >> $(2)/sources.f; \
  $(call simulate_check_netlist,scan_shift_tb,$(2)/sources.f) > $(2)/sim.log 2>&1 || status=1; \
  grep -q '^scan_shift: PASS' $(2)/sim.log || status=1; \
  grep -E '^(chain |FAIL|scan_shift| +[0-9]+ )' $(2)/sim.log || tail -n 20 $(2)/sim.log; \
  echo "simulation took $$($(call elapsed,$$start)) s"; \
fi
endef

scan-shift:
	@$(call scan_shift_check,$(FINAL_NETLIST),$(SCAN_DIR)); \
	  test $$status = 0

# ------------------------------------------------------------------------------
# Planted scan faults, each of which the scan check must reject
# ------------------------------------------------------------------------------

# A flop whose scan input is on its own QN breaks its chain: the trace must
# stop on that chain and the simulation fail it. A flop whose scan enable is
# tied low leaves the chain whole, so only the simulation can reject it.
SCAN_FAULTS := si_own_qn se_tied_low

scan_fault_caught.si_own_qn = \
  chain=$$(sed -nE 's/.*FAIL chain ([0-9]+) stops.*/\1/p' $(1)/trace.log | head -n 1); \
  test -n "$$chain" && grep -q "FAIL chain $$chain " $(1)/sim.log

scan_fault_caught.se_tied_low = \
  chain=$$(sed -nE 's/.*FAIL chain ([0-9]+) (bits differ|observed length|the single one never left|scan_out unknown).*/\1/p' $(1)/sim.log | head -n 1); \
  test -n "$$chain" && ! grep -q "FAIL chain $$chain " $(1)/trace.log

define scan_fault
.PHONY: scan-shift-fault.$(1)
scan-shift-fault: scan-shift-fault.$(1)
scan-shift-fault.$(1):
	@mkdir -p $(SCAN_DIR)/faults/$(1)
	@tclsh tests/faults/plant_netlist_fault.tcl $(1) $(FINAL_NETLIST) $(SCAN_DIR)/faults/$(1)/netlist.v \
	  > $(SCAN_DIR)/faults/$(1)/plant.log 2>&1 || { cat $(SCAN_DIR)/faults/$(1)/plant.log; exit 1; }
	@$$(call fault_planted,$(1),$(SCAN_DIR)/faults/$(1)/plant.log)
	@{ $$(call scan_shift_check,$(SCAN_DIR)/faults/$(1)/netlist.v,$(SCAN_DIR)/faults/$(1)); } \
	  > $(SCAN_DIR)/faults/$(1)/check.log 2>&1; \
	  if [ $$$$status != 0 ] && { $$(call scan_fault_caught.$(1),$(SCAN_DIR)/faults/$(1)); }; then \
	    grep -h "FAIL chain $$$$chain " $(SCAN_DIR)/faults/$(1)/trace.log $(SCAN_DIR)/faults/$(1)/sim.log \
	      | $$(call fault_seen,$(1)); \
	    echo "fault $(1): rejected on chain $$$$chain"; \
	  else \
	    grep -E '^FAIL|FAIL chain' $(SCAN_DIR)/faults/$(1)/check.log | head -n 8; \
	    echo "fault $(1): not rejected as planted (status $$$$status), see $(SCAN_DIR)/faults/$(1)/check.log"; \
	    exit 1; \
	  fi
endef

$(foreach fault,$(SCAN_FAULTS),$(eval $(call scan_fault,$(fault))))

# ------------------------------------------------------------------------------
# Four-state run: no unknown output after the minimum resets
# ------------------------------------------------------------------------------

# $(1) source list, $(2) log, $(3) simulation command
define four_state_run
start=$$(date +%s.%N); \
$(call $(3),four_state_tb,$(1)) > $(2) 2>&1 || status=1; \
grep -q '^four_state: PASS' $(2) || status=1; \
grep -E '^(FAIL|ERROR|checked|four_state)' $(2) || tail -n 20 $(2); \
echo "simulation took $$($(call elapsed,$$start)) s"
endef

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@status=0; \
	for file in $(FINAL_NETLIST) $(CELL_MODELS); do \
	  test -f $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done; \
	printf '%s\n' $(CHECK_RTL) tests/four_state/four_state_tb.sv > $(FOUR_STATE_DIR)/rtl.f; \
	echo "RTL"; \
	$(call four_state_run,$(FOUR_STATE_DIR)/rtl.f,$(FOUR_STATE_DIR)/rtl.log,simulate_check_rtl); \
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(FINAL_NETLIST) > $(FOUR_STATE_DIR)/netlist_rvt.v; \
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(FOUR_STATE_DIR)/netlist_rvt.v tests/four_state/four_state_tb.sv \
	  > $(FOUR_STATE_DIR)/netlist.f; \
	echo "netlist $(FINAL_NETLIST)"; \
	$(call four_state_run,$(FOUR_STATE_DIR)/netlist.f,$(FOUR_STATE_DIR)/netlist.log,simulate_check_netlist); \
	test $$status = 0

# ------------------------------------------------------------------------------
# Planted reset fault, which the four-state run must reject
# ------------------------------------------------------------------------------

RESET_FAULT := axil_bvalid_reset

four-state-fault:
	@mkdir -p $(FOUR_STATE_DIR)/faults
	@printf '%s\n' $(CHECK_RTL) tests/four_state/four_state_tb.sv > $(FOUR_STATE_DIR)/faults/rtl.f
	@tclsh tests/faults/plant_rtl_fault.tcl $(RESET_FAULT) $(FOUR_STATE_DIR)/faults/rtl.f \
	  $(FOUR_STATE_DIR)/faults/$(RESET_FAULT) > $(FOUR_STATE_DIR)/faults/plant.log 2>&1 \
	  || { cat $(FOUR_STATE_DIR)/faults/plant.log; exit 1; }
	@$(call fault_planted,$(RESET_FAULT),$(FOUR_STATE_DIR)/faults/plant.log)
	@status=0; \
	{ $(call four_state_run,$(FOUR_STATE_DIR)/faults/$(RESET_FAULT)/sources.f,$(FOUR_STATE_DIR)/faults/$(RESET_FAULT).log,simulate_check_rtl); } \
	  > $(FOUR_STATE_DIR)/faults/check.log 2>&1; \
	$(call fault_seen,$(RESET_FAULT)) < $(FOUR_STATE_DIR)/faults/check.log; \
	if [ $$status != 0 ] && grep -q '^FAIL axil_bvalid is known' $(FOUR_STATE_DIR)/faults/$(RESET_FAULT).log; then \
	  echo "fault $(RESET_FAULT): rejected"; \
	else \
	  echo "fault $(RESET_FAULT): not rejected on axil_bvalid (status $$status)"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# Corner order of each level's timing views
# ------------------------------------------------------------------------------

# The views are not prerequisites, so that the check never starts a flow
# stage; a missing view fails it. $(VIEWS_DIR), $(ECO_VIEWS) and $(GRADE_FLOW)
# are set by the flow's includes and read when the recipe runs.
VIEW_CHECK_DIR   := build/view_corners
VIEW_CHECK_LEVELS = rta:$(VIEWS_DIR) rta_eco:$(ECO_VIEWS) rta_1200:$(GRADE_FLOW)/views

.PHONY: view-corners view-corners-fault

view-corners:
	@status=0; \
	for level in $(VIEW_CHECK_LEVELS); do \
	  name=$${level%%:*}; dir=$${level#*:}; \
	  echo "$$name ($$dir)"; \
	  python3 tests/view_corners.py $$dir/rta_SS.lib $$dir/rta_TT.lib $$dir/rta_FF.lib || status=1; \
	done; \
	test $$status = 0

# Two planted faults on the base's views, each of which the check must
# reject: the fast view written in a session with the slow and fast corners
# loaded together, and the fast view replaced by the slow one.
view-corners-fault:
	@mkdir -p $(VIEW_CHECK_DIR)/both_corners_loaded
	@VIEW_DB=$(FLOW_DIR)/11_finish.odb VIEW_DIR=$(VIEWS_DIR) FAULT_DIR=$(VIEW_CHECK_DIR)/both_corners_loaded \
	  $(call run_layout,tests/faults/plant_view_fault.tcl,$(VIEW_CHECK_DIR)/both_corners_loaded/plant.log,4)
	@$(call fault_planted,both_corners_loaded,$(VIEW_CHECK_DIR)/both_corners_loaded/plant.log)
	@python3 tests/view_corners.py $(VIEWS_DIR)/rta_SS.lib $(VIEWS_DIR)/rta_TT.lib \
	  $(VIEW_CHECK_DIR)/both_corners_loaded/rta_FF.lib > $(VIEW_CHECK_DIR)/both_corners_loaded.log; \
	  status=$$?; \
	  grep -m 3 '^FAIL' $(VIEW_CHECK_DIR)/both_corners_loaded.log | $(call fault_seen,both_corners_loaded); \
	  if [ $$status = 1 ] && grep -q "^FAIL ('clk_core', 'minimum_period'" $(VIEW_CHECK_DIR)/both_corners_loaded.log; then \
	    echo "fault both_corners_loaded: rejected"; \
	  else \
	    echo "fault both_corners_loaded: not rejected on the clk_core minimum period (exit $$status)"; exit 1; \
	  fi
	@echo "fault fast_copied_from_slow: planted: the base's slow view read as its fast view"
	@python3 tests/view_corners.py $(VIEWS_DIR)/rta_SS.lib $(VIEWS_DIR)/rta_TT.lib $(VIEWS_DIR)/rta_SS.lib \
	  > $(VIEW_CHECK_DIR)/fast_copied_from_slow.log; \
	  status=$$?; \
	  grep -m 1 '^FAIL' $(VIEW_CHECK_DIR)/fast_copied_from_slow.log | $(call fault_seen,fast_copied_from_slow); \
	  if [ $$status = 1 ] && grep -q "^FAIL ('[^']*', 'rising_edge'" $(VIEW_CHECK_DIR)/fast_copied_from_slow.log; then \
	    echo "fault fast_copied_from_slow: rejected"; \
	  else \
	    echo "fault fast_copied_from_slow: not rejected on a clock-to-output arc (exit $$status)"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Path classes of each level's sign-off run
# ------------------------------------------------------------------------------

# The worst setup path of each class of the plan's budgets, read from each
# level's whole sign-off run in build/signoff and held to the margins kept
# for later changes (Plan, Section 18.4). Each entry is run folder:grade.
PATH_RUNS := full:1062 eco:1062 grade:1200

.PHONY: path-classes path-classes-fault

path-classes:
	@status=0; \
	for entry in $(PATH_RUNS); do \
	  run=$${entry%%:*}; grade=$${entry##*:}; echo "== $$run"; \
	  SPEED_GRADE=$$grade PATH_RUN=build/signoff/$$run PATH_REPORT=build/signoff/$$run.paths.rpt \
	    openroad -no_init -no_splash -exit flow/path_classes.tcl > build/signoff/$$run.paths.log 2>&1 || status=1; \
	  grep -E '^(class|credit|reserve|replay|buffer|grant|link|AXI|every|PASS|FAIL)' build/signoff/$$run.paths.log \
	    || tail -n 20 build/signoff/$$run.paths.log; \
	done; \
	test $$status = 0

# The base's layout read at the grade's period must miss a margin.
path-classes-fault:
	@echo "fault base_at_grade_period: planted: the base's sign-off run read at the grade's period"
	@SPEED_GRADE=1200 PATH_RUN=build/signoff/full openroad -no_init -no_splash -exit flow/path_classes.tcl \
	  > build/signoff/paths_fault.log 2>&1; status=$$?; \
	grep '^FAIL' build/signoff/paths_fault.log | $(call fault_seen,base_at_grade_period); \
	if [ $$status = 1 ] && grep -q '^FAIL' build/signoff/paths_fault.log; then \
	  echo "fault base_at_grade_period: rejected"; \
	else \
	  echo "fault base_at_grade_period: not rejected (exit $$status)"; exit 1; \
	fi
