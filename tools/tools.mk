# Tool commands, included by the Makefile

# Threads for each tool run
TOOL_THREADS ?= 4

# Synthesis: $(SYNTH_RUN) LEVEL OUT_DIR RTL_FILES..
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Simulation: $(call sim_run,TOP,LIBRARY_FILES,FILES +PLUSARGS)
SIM_TOOL = poppy
sim_run = $(SIM_TOOL) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale 1ns/1ps --top $(1) $(addprefix -v ,$(2)) $(3)

# Options that dump a run's signals, arrays included, to a VCD file: $(call sim_vcd,FILE)
sim_vcd = -vcd $(1) +vcd_arrays

# Place and route: the physical flow runs each stage script through $(PNR_RUN)
PNR_TOOL = laypnr
PNR_THREADS ?= $(TOOL_THREADS)
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Equivalence: $(EQUIV_RUN) LEVEL NETLIST STAGES OUT_DIR RTL_FILES..
EQUIV_TOOL = eqcheck
EQUIV_RUN = EQUIV_THREADS=$(TOOL_THREADS) tools/eqcheck/run.sh

# Versions, for the run records
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
