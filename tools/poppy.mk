# ==============================================================================
# poppy.mk    Simulator commands of the own checks
# ==============================================================================

# Four-state runs that start from unknown. Kit cells take their functional
# models with no delay, and the netlist runs without specify blocks.
# $(1) top module, $(2) files, $(3) plusargs

SIMULATE_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY=\#0 --timescale 1ns/1ps --seed 1 \
                    --threads 1 --build-threads $(THREADS)

simulate_rtl     = $(SIMULATOR) sim $(SIMULATE_OPTIONS) $(2) --top $(1) $(3)
simulate_netlist = $(SIMULATOR) sim -nospecify $(SIMULATE_OPTIONS) $(2) --top $(1) $(3)
