# Workload power by group, included by the Makefile

# Reports go to POWER_DIR by period and run. The levels that a run keeps as
# RTL come from the rtl/ and designs/ of POWER_SOURCE, this tree by default,
# so that a layout of an earlier release runs beside its own RTL.
POWER_DIR ?= $(BUILD)/power
POWER_SOURCE ?= .

# The dump of a run takes 1 to 2 GB and is removed after its report, unless
# POWER_KEEP_VCD is set
POWER_KEEP_VCD ?=
power_name = $(if $(filter slice,$(1)),slice-$(SLICE_REVISION),$(1))
power_out = $(abspath $(POWER_DIR))/$(CORE_PERIOD_PS)/$(call power_name,$(1))

# Each grade's limits file holds the locked macro power
POWER_LIMITS_SUFFIX_941 :=
POWER_LIMITS_SUFFIX_833 := -1200
power_limits = signoff/$(1)$(POWER_LIMITS_SUFFIX_$(CORE_PERIOD_PS)).limits.toml

# RTL files of a level's description that no partition below or beside it lists,
# which the level's netlist replaces
source_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(POWER_SOURCE)/designs/$(1).json)
level_own_files = $(shell $(PYTHON) -c 'import json, sys; shared = {name for other in sys.argv[2:] for name in json.load(open(other))["files"]}; \
  print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] if name not in shared))' \
  $(POWER_SOURCE)/designs/$(1).json $(foreach block,$(filter-out $(1),$(BLOCKS)),$(POWER_SOURCE)/designs/$(block).json))
power_rtl = $(addprefix $(POWER_SOURCE)/,$(filter-out $(call level_own_files,$(1)),$(call source_files,slice)))

# The level's instance in the bench, as its description names it
bench_instance = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"].get("instance") or "dut")' designs/$(1).json)
POWER_BENCH_TOP = $(call bench_field,top)

# Dump of the level's own nets and its cells' pins, bound into the bench
define power_dump_text
module power_dump;\n  initial begin\n    $$dumpfile("$(2)");\n    $$dumpvars(2, $(POWER_BENCH_TOP).$(1));\n  end\nendmodule\n\nbind $(POWER_BENCH_TOP) power_dump power_dump();\n
endef

define power_rules
power-$(1): $$(CHECK_CELLS)
	@for file in finish.odb finish.v finish.spef; do \
	  test -s $$(call pnr_dir,$(1))/$$$$file || { echo "power: no $$(call pnr_dir,$(1))/$$$$file; build the layout first"; exit 1; }; \
	done
	@for block in $(if $(filter slice,$(1)),$(BLOCKS)); do \
	  report=$$(abspath $$(POWER_DIR))/$$(CORE_PERIOD_PS)/$$$$block/power.txt; \
	  test -s $$$$report || { echo "power: no report $$$$report; run power-$$$$block first"; exit 1; }; \
	done
	@mkdir -p $$(call power_out,$(1))
	@rm -f $$(call power_out,$(1))/power.txt $$(call power_out,$(1))/workload.vcd
	@printf '$$(call power_dump_text,$$(call bench_instance,$(1)),$$(call power_out,$(1))/workload.vcd)' > $$(call power_out,$(1))/power_dump.sv

	@echo "power: workload run of $$(call power_name,$(1)) at $$(CORE_PERIOD_PS) ps on $$(call pnr_dir,$(1))/finish.v"
	@status=0; $$(call gate_sim_run,$$(POWER_BENCH_TOP),$$(CHECK_CELLS) $$(MACRO_MODELS),$$(call power_rtl,$(1)) $$(call pnr_dir,$(1))/finish.v \
	  $$(call bench_field,files) $$(call power_out,$(1))/power_dump.sv +test=workload +period_ns=$$(SIM_PERIOD_NS)) > $$(call power_out,$(1))/sim.log 2>&1 || status=$$$$?; \
	last=$$$$(grep -v '^\s*$$$$' $$(call power_out,$(1))/sim.log | tail -1); \
	if [ $$$$status -ne 0 ] || [ "$$$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$(call power_out,$(1))/sim.log; then \
	  echo "power: FAIL workload run of $$(call power_name,$(1)) (exit $$$$status, last line: $$$$last), log in $$(call power_out,$(1))/sim.log"; exit 1; \
	fi; \
	echo "power: workload run passed, $$$$(du -h $$(call power_out,$(1))/workload.vcd | cut -f1) of dump"

	$$(call pnr_env,$(1)) CORE_PERIOD_PS=$$(CORE_PERIOD_PS) PNR_CORNERS=tt POWER_NAME=$$(call power_name,$(1)) \
	  POWER_VCD=$$(call power_out,$(1))/workload.vcd POWER_SCOPE=$$(subst .,/,$$(POWER_BENCH_TOP).$$(call bench_instance,$(1))) \
	  POWER_LIMITS=$$(call power_limits,$(1)) POWER_REPORT=$$(call power_out,$(1))/power.txt POWER_BLOCK_REPORTS=$$(abspath $$(POWER_DIR))/$$(CORE_PERIOD_PS) \
	  $$(PNR_STAGE_RUN) flow/common/power_report.tcl 2>&1 | tee $$(call power_out,$(1))/report.log | grep 'power:'
	@test -s $$(call power_out,$(1))/power.txt
	@$$(if $$(POWER_KEEP_VCD),,rm -f $$(call power_out,$(1))/workload.vcd)

.PHONY: power-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call power_rules,$(level))))

# Every level at both grades. The top adds its partitions' reports at the
# same period, so they run first.
power:
	@$(foreach period,$(GRADE_PERIODS),\
	  $(MAKE) --no-print-directory CORE_PERIOD_PS=$(period) power-lane power-exchange && \
	  $(MAKE) --no-print-directory CORE_PERIOD_PS=$(period) SLICE_REVISION=base power-slice && \
	  $(MAKE) --no-print-directory CORE_PERIOD_PS=$(period) SLICE_REVISION=reduced power-slice &&) true
	@for report in $(foreach period,$(GRADE_PERIODS),$(foreach name,lane exchange slice-base slice-reduced,$(abspath $(POWER_DIR))/$(period)/$(name)/power.txt)); do \
	  echo "power: $$(head -1 $$report | cut -d, -f1 | sed 's/^# //'), $$(grep -E '^total( with the partitions)? ' $$report | tail -1 | awk '{print $$NF}') mW"; \
	done

.PHONY: power
