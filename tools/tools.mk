# ==============================================================================
# tools.mk : command lines of synthesis and layout tools
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis: $(1) netlist, $(2) report folder, $(3) threads, $(4) RTL folder
# when it is not rtl/
# ------------------------------------------------------------------------------

synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(or $(4),rtl) $(STAGING_ENTRIES) > $(2)/synth.log 2>&1 \
             || { tail -n 30 $(2)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout: $(1) stage script, $(2) log, $(3) threads
# ------------------------------------------------------------------------------

LAYOUT_HOOKS := tools/layout_hooks.tcl

run_layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -threads $(3) -no_init -no_splash -exit -log $(2) $(1) > /dev/null \
             || { tail -n 30 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Simulation: the simulator takes Verilator's options and builds a program
# ------------------------------------------------------------------------------

SIMULATOR_BUILD := poppy verilate

# Four-state simulation: $(1) top module, $(2) source list file, $(3) plusargs
simulate_four_state = poppy sim --top $(1) -f $(2) $(3)

# Four-state runs of the scan shift and reset checks on four threads:
# $(1) top module, $(2) source list file. A netlist runs at zero delay with
# the kit's cell models.
simulate_check_rtl     = poppy sim --threads 4 --build-threads 4 --top $(1) -f $(2)
simulate_check_netlist = poppy sim --threads 4 --build-threads 4 -nospecify --top $(1) -f $(2)
