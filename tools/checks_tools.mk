# Simulator command lines of the project's own checks, included by checks.mk

# Gate-level runs from the kit's cell models, with their timing blocks off:
# $(call gate_sim_run,TOP,LIBRARY_FILES,FILES +PLUSARGS)
gate_sim_run = $(call sim_run,$(1),$(2),-nospecify $(3))
