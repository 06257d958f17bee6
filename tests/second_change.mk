# ==============================================================================
# second_change.mk : a second change of the reserve's size, from the spares
# ==============================================================================

# Included from the project's root after eco/eco.mk. A trial, not a level:
# the same replay credit reserve on the host side, on CTRL bit 9, is made on
# the routed ECO revision in metal only, from the spares that the reserve
# left, with the ECO's own scripts. make second-change builds it, proves the
# routed netlist equal to its patched RTL, shifts its scan chains, compares
# its wires with the ECO's and reads its loops with the flow's timer; nothing
# of it is signed off or handed off (Plan, Section 17.7).

SECOND_DIR     := build/second_change
SECOND_SRC     := $(SECOND_DIR)/src
SECOND_FLOW    := $(SECOND_DIR)/flow
SECOND_PATCH   := tests/second_change/host_reserve_rtl.patch
SECOND_THREADS := 4

.PHONY: second-change second-change-layout second-change-equiv

# The ECO revision's RTL, copied and patched
$(SECOND_DIR)/source.inputs: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) $(SECOND_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SECOND_SRC)/rtl/rta.sv: $(SECOND_DIR)/source.inputs
	rm -rf $(SECOND_SRC)
	mkdir -p $(SECOND_SRC)
	cp -r $(ECO_SRC)/rtl $(SECOND_SRC)/
	patch -d $(SECOND_SRC) -p1 --no-backup-if-mismatch --quiet < $(SECOND_PATCH)

# The patched RTL synthesised on its own, whose stage netlists guide the
# proof, and whose input stamp holds the RTL that the proof reads
SECOND_RTL_FILES = $(sort $(wildcard $(SECOND_SRC)/rtl/*.sv))

$(SECOND_DIR)/synth.inputs: $(SECOND_SRC)/rtl/rta.sv FORCE
	@sha256sum $(SECOND_RTL_FILES) constraints/func.sdc flow/settings.tcl tools/synth.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SECOND_DIR)/rtl_synth/1_synth.v: $(SECOND_DIR)/synth.inputs
	@mkdir -p $(SECOND_DIR)/rtl_synth
	$(call synthesize,$@,$(SECOND_DIR)/rtl_synth,$(SECOND_THREADS),$(SECOND_SRC)/rtl)

# The change on the routed ECO
inputs_second := $(ECO_FLOW)/eco.odb $(ECO_FLOW)/eco_registers.map flow/eco_reserve.tcl \
                 flow/eco_reserve_patch.tcl $(CORNER_COMMON) tests/second_change.mk

$(SECOND_FLOW)/eco.inputs: $(ECO_FLOW)/eco.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_second) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SECOND_FLOW)/eco.odb: $(SECOND_FLOW)/eco.inputs
	ECO_START_DB=$(ECO_FLOW)/eco.odb ECO_START_MAP=$(ECO_FLOW)/eco_registers.map \
	ECO_OUT_DIR=$(SECOND_FLOW) ECO_SIDE=host ECO_BIT=9 ECO_PREFIX=eco2 \
	ECO_REGISTER='u_regs.ctrl_reserve_host$$_DFFE_PP_' \
	  $(call run_layout,flow/eco_reserve.tcl,$(SECOND_FLOW)/eco.log,$(SECOND_THREADS))

$(SECOND_FLOW)/eco.def $(SECOND_FLOW)/eco.v $(SECOND_FLOW)/eco_registers.map: $(SECOND_FLOW)/eco.odb
	@test -f $@

# The loops and the change's nets in the ECO and in the trial, by the
# flow's timer
$(SECOND_DIR)/loops_eco.txt: $(ECO_FLOW)/eco.odb tests/second_change/loop_paths.tcl
	LOOP_DB=$(ECO_FLOW)/eco.odb LOOP_REPORT=$(SECOND_DIR)/loops_eco.rpt LOOP_NETS='eco_*' \
	  $(call run_layout,tests/second_change/loop_paths.tcl,$(SECOND_DIR)/loops_eco.log,$(SECOND_THREADS))
	sed -n '/^class /,$$p' $(SECOND_DIR)/loops_eco.log | grep -v -e '^$$' -e '^wrote ' > $@

$(SECOND_DIR)/loops_trial.txt: $(SECOND_FLOW)/eco.odb tests/second_change/loop_paths.tcl
	LOOP_DB=$(SECOND_FLOW)/eco.odb LOOP_REPORT=$(SECOND_DIR)/loops_trial.rpt LOOP_NETS='eco2_*' \
	  $(call run_layout,tests/second_change/loop_paths.tcl,$(SECOND_DIR)/loops_trial.log,$(SECOND_THREADS))
	sed -n '/^class /,$$p' $(SECOND_DIR)/loops_trial.log | grep -v -e '^$$' -e '^wrote ' > $@

second-change-layout: $(SECOND_FLOW)/eco.odb

second-change-equiv: $(SECOND_FLOW)/eco.v $(SECOND_DIR)/rtl_synth/1_synth.v
	$(MAKE) equiv EQUIV_DIR=$(SECOND_DIR)/equiv EQUIV_NETLIST=$(SECOND_FLOW)/eco.v \
	  EQUIV_RTL_DIR=$(SECOND_SRC)/rtl EQUIV_SYNTH_STAMP=$(SECOND_DIR)/synth.inputs \
	  EQUIV_HINTS=$(SECOND_DIR)/rtl_synth/stages EQUIV_REGISTER_MAP=$(SECOND_FLOW)/eco_registers.map

second-change: $(SECOND_FLOW)/eco.def $(SECOND_DIR)/loops_eco.txt $(SECOND_DIR)/loops_trial.txt
	$(MAKE) second-change-equiv
	$(MAKE) scan-shift FINAL_NETLIST=$(SECOND_FLOW)/eco.v STITCH_REPORT=$(FLOW_DIR)/6_scan_stitch.log \
	  SCAN_DIR=$(SECOND_DIR)/scan_shift
	python3 tests/eco_wires.py $(ECO_FLOW)/eco.def $(SECOND_FLOW)/eco.def --report $(SECOND_DIR)/wires.rpt
	@grep -E '^(spares used|wiring faults)' $(SECOND_FLOW)/eco.log
	@cat $(SECOND_DIR)/loops_eco.txt $(SECOND_DIR)/loops_trial.txt
