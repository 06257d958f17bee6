# ==============================================================================
# equiv.mk : eqcheck of the placed netlist against the RTL
# ==============================================================================

EQUIV_DIR          := build/equiv
EQUIV_NETLIST      ?= build/flow/7_place.v
EQUIV_HINTS        ?= build/synth/stages
EQUIV_SYNTH_STAMP  ?= build/flow/synth.inputs
EQUIV_RTL_DIR      ?= rtl
EQUIV_REGISTER_MAP ?=
EQUIV_THREADS      := 4
EQUIV_BUDGET_S     := 600

# Twelve ticks cover each reset's pin register and two stages, and the
# sideband FIFO reset's request and answer, each through two stages.
EQUIV_RESET_CYCLES := 12

EQUIV_RTL     := $(EQUIV_RTL_DIR)/rta_pkg.sv \
                 $(filter-out $(EQUIV_RTL_DIR)/rta_pkg.sv,$(sort $(wildcard $(EQUIV_RTL_DIR)/*.sv)))
EQUIV_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
EQUIV_LIBS    := $(foreach group,INVBUF SIMPLE AO OA SEQ, \
                   $(foreach vt,LVT RVT SLVT,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib
empty          :=
space          := $(empty) $(empty)
comma          := ,
EQUIV_LIB_LIST  = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equiv equiv-inputs equiv-fault

# ------------------------------------------------------------------------------
# Reference, netlist copy, hints and job, one folder below the working folder
# ------------------------------------------------------------------------------

# The reference must come from the RTL that synthesis read, so the sources are
# held to the hashes in synthesis's input stamp first. The scan outputs exist
# only in the netlist and come off both sides. The macros stay library cells
# and are compared at their pins. A spare flop that a metal-only change put
# to use is read under its register's RTL name, from EQUIV_REGISTER_MAP.
equiv-inputs:
	@rm -rf $(EQUIV_DIR)/in
	@mkdir -p $(EQUIV_DIR)/in
	@grep ' $(EQUIV_RTL_DIR)/' $(EQUIV_SYNTH_STAMP) > $(EQUIV_DIR)/rtl.sha256
	@ls $(EQUIV_RTL) | sort > $(EQUIV_DIR)/rtl.files
	@awk '{print $$2}' $(EQUIV_DIR)/rtl.sha256 | sort | cmp -s - $(EQUIV_DIR)/rtl.files \
	  && sha256sum --check --quiet $(EQUIV_DIR)/rtl.sha256 \
	  || { echo "equiv: $(EQUIV_RTL_DIR)/ is not the RTL that synthesis read"; exit 1; }
	gatesyn ref --top rta $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  $(if $(STAGING_ENTRIES),-G STAGING_ENTRIES=$(STAGING_ENTRIES)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/equiv_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	$(if $(EQUIV_REGISTER_MAP),tclsh tools/equiv_names.tcl $(EQUIV_REGISTER_MAP) $(EQUIV_DIR)/in/net.v)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml

# ------------------------------------------------------------------------------
# Proof, of which only exit 0 passes
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the resolved folder.
equiv: equiv-inputs
	@cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; }; \
	  grep -E 'Verdict|diagnosis' eqcheck.out; \
	  echo "equiv: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status

# ------------------------------------------------------------------------------
# Planted fault, which must end as not equivalent (exit 1)
# ------------------------------------------------------------------------------

# The drivers of opt_tx_valid and opt_tx_start trade places on a copy of the
# netlist.
equiv-fault: equiv-inputs
	@rm -rf $(EQUIV_DIR)/fault
	@mkdir -p $(EQUIV_DIR)/fault
	cp -r $(EQUIV_DIR)/in $(EQUIV_DIR)/fault/in
	sed -e 's/\.\(Y\|QN\)(opt_tx_valid)/.\1(swap_placeholder)/' \
	    -e 's/\.\(Y\|QN\)(opt_tx_start)/.\1(opt_tx_valid)/' \
	    -e 's/(swap_placeholder)/(opt_tx_start)/' $(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/fault/in/net.v
	@test $$(diff $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/fault/in/net.v | grep -c '^>') -eq 2 \
	  || { echo "equiv-fault: the two port drivers were not found"; exit 1; }
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/fault/job.yaml
	@cd $$(realpath $(EQUIV_DIR)/fault) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; }; \
	  grep -E 'Verdict|Found difference' eqcheck.out; \
	  echo "equiv-fault: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 1
