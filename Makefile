# Demapper slice build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
PYTHON := python3
LEVELS := lane exchange slice
BLOCKS := lane exchange
SLICE_REVISION ?= base

# Core period that every level is synthesized, placed, clocked and routed at,
# in ps: the 1.2 GHz grade's. One layout of each level serves both grades.
override BUILD_PERIOD_PS := 833

# Core period that the checks, the simulation and the hand-off's constraints
# time at, in ps: 833 for the 1.2 GHz grade, 941 for the 1.0625 GHz grade.
# The constraints read it from the environment; a build step always gets
# BUILD_PERIOD_PS instead.
CORE_PERIOD_PS ?= $(BUILD_PERIOD_PS)
export CORE_PERIOD_PS
GRADE_PERIODS := 941 833

# Build folder of the partitions whose views the top reads, by default this one
BLOCK_BUILD ?= $(BUILD)
export BLOCK_BUILD

include tools/tools.mk
include tools/pnr.mk
include tools/checks_tools.mk
include checks.mk
include power.mk

# Fields of a level's design description
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
bench_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' designs/slice.json $(1))

# Rewrite a stamp when the content of its inputs or its command changes, so
# that a new date alone never rebuilds a stage.
# $(call stamp,STAMP,INPUT_FILES,COMMAND)
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "make: inputs of $(1) changed"; fi
endef

help:
	@echo "targets: all handoff synth-LEVEL equiv-LEVEL sim early early-LEVEL validate signoff signoff-LEVEL checks ci tool-versions clean"
	@echo "levels: $(LEVELS)"

# Synthesis

# Timing views of the hardened blocks, which the top's synthesis reads. They
# are built first, so that the top's netlist never depends on the order in
# which levels were built.
block_views = $(foreach block,$(BLOCKS),$(BLOCK_BUILD)/$(block)/pnr/abstract/$(block)_ss.lib)

define synth_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE $(if $(filter slice,$(1)),$(block_views))
	$$(call stamp,$$@,tools/synth.tcl designs/$(1).json $$(wildcard constraints/*.sdc) $$(call rtl_files,$(1)) $(if $(filter slice,$(1)),$$(block_views)),$$(SYNTH_RUN) period $$(BUILD_PERIOD_PS))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1)"
	CORE_PERIOD_PS=$$(BUILD_PERIOD_PS) $$(SYNTH_RUN) $(1) $(BUILD)/$(1)/synth $$(call rtl_files,$(1)) 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
	@test -s $$@
	@cat $(BUILD)/$(1)/synth/cells.rpt

synth-$(1): $(BUILD)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))

# Equivalence of a netlist to the RTL, by default the synthesized one
EQ_NETLIST ?=

equiv-%: synth-%
	$(EQUIV_RUN) $* $(or $(EQ_NETLIST),$(BUILD)/$*/synth/synth.v) $(BUILD)/$*/synth/stages $(BUILD)/$*/equiv $(call rtl_files,$*)

# Simulation of the slice's bench at the grade's period, one run for each plusargs entry
SIM_DIR := $(BUILD)/sim/$(CORE_PERIOD_PS)
SIM_FILES = $(call rtl_files,slice) $(wildcard tb/macros/*.sv) $(call bench_field,files) $(wildcard tb/checks/*.sv)
SIM_PERIOD_NS := $(shell $(PYTHON) -c 'print($(CORE_PERIOD_PS) / 1000)')

# The kit models its clock gate in the RVT flavour only, so a run-time copy
# renames it to the LVT cell that the RTL places
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SIM_DIR)/kit_cells.v: $(KIT_SEQ_MODEL)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

sim: $(SIM_DIR)/kit_cells.v
	@failed=0; runs=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  echo "sim: $$args"; \
	  status=0; \
	  $(call sim_run,$(call bench_field,top),$(SIM_DIR)/kit_cells.v,$(SIM_FILES) $$args +period_ns=$(SIM_PERIOD_NS)) > $(SIM_DIR)/$$name.log 2>&1 || status=$$?; \
	  last=$$(grep -v '^\s*$$' $(SIM_DIR)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	    echo "sim: $$name passed"; \
	  else \
	    echo "sim: $$name FAILED (exit $$status, last line: $$last)"; failed=$$((failed + 1)); \
	  fi; \
	done < <($(PYTHON) -c 'import json; [print(args) for args in json.load(open("designs/slice.json"))["bench"]["plusargs"]]'); \
	echo "sim: $$((runs - failed)) of $$runs runs passed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# The FRAMES wrap at 65,536 first-pass frames, which takes longer than all of
# the sign-off's bench runs together and so runs on its own
sim-frames-wrap: $(SIM_DIR)/kit_cells.v
	@echo "sim: +test=frames_wrap +seed=13"
	@status=0; \
	$(call sim_run,$(call bench_field,top),$(SIM_DIR)/kit_cells.v,$(SIM_FILES) +test=frames_wrap +seed=13 +period_ns=$(SIM_PERIOD_NS)) > $(SIM_DIR)/frames_wrap.log 2>&1 || status=$$?; \
	last=$$(grep -v '^\s*$$' $(SIM_DIR)/frames_wrap.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/frames_wrap.log; then \
	  grep -E 'wrap: FRAMES' $(SIM_DIR)/frames_wrap.log; echo "sim: frames_wrap passed"; \
	else \
	  echo "sim: frames_wrap FAILED (exit $$status, last line: $$last), log in $(SIM_DIR)/frames_wrap.log"; exit 1; \
	fi

.PHONY: sim-frames-wrap

# Register activity on the bench's sustained run at the grade's period: for
# lane XI, the exchange and the top's own registers, the share of clock edges
# at which each register changes, and the duty of its load condition
ACTIVITY_DIR := $(BUILD)/activity/$(CORE_PERIOD_PS)
ACTIVITY_SCOPES := dmp_slice_tb.dut.u_lane_xi dmp_slice_tb.dut.u_exchange dmp_slice_tb.dut

register-activity: $(SIM_DIR)/kit_cells.v
	@mkdir -p $(ACTIVITY_DIR)
	@echo "activity: workload run at $(CORE_PERIOD_PS) ps into $(ACTIVITY_DIR)/workload.vcd"
	$(call sim_run,$(call bench_field,top),$(SIM_DIR)/kit_cells.v,$(SIM_FILES) +test=workload +period_ns=$(SIM_PERIOD_NS) $(call sim_vcd,$(ACTIVITY_DIR)/workload.vcd)) > $(ACTIVITY_DIR)/workload.log 2>&1
	@grep -q '^BENCH PASS' $(ACTIVITY_DIR)/workload.log || { echo "activity: the workload run did not pass, log in $(ACTIVITY_DIR)/workload.log"; exit 1; }
	@for scope in $(ACTIVITY_SCOPES); do \
	  name=$$(echo $$scope | sed 's/.*\.//'); \
	  $(PYTHON) scripts/register_activity.py $(ACTIVITY_DIR)/workload.vcd $$scope --tsv $(ACTIVITY_DIR)/$$name.tsv > $(ACTIVITY_DIR)/$$name.log || { cat $(ACTIVITY_DIR)/$$name.log; exit 1; }; \
	  echo "activity: $$scope in $(ACTIVITY_DIR)/$$name.tsv"; \
	done

.PHONY: register-activity

# Sign-off

# What the early checks read: a placed layout where the physical flow names
# one in EARLY_INPUT_<level>, else the synthesized netlist
early_input = $(or $(EARLY_INPUT_$(1)),$(BUILD)/$(1)/synth/synth.v)

early: $(addprefix early-,$(LEVELS))

early-%: synth-%
	signoff run signoff/$*.toml --early $(call early_input,$*)

# The 1.2 GHz grade's early checks on the same inputs, in folders of their own
define early_grade_rules
early-$(1)-1200: synth-$(1)
	signoff run signoff/$(1)-1200.toml --early $$(call early_input,$(1)) --out $(BUILD)/signoff-early/$(1)-1200

.PHONY: early-$(1)-1200
endef
$(foreach level,$(LEVELS),$(eval $(call early_grade_rules,$(level))))

validate:
	@for config in $(addprefix signoff/,$(addsuffix .toml,$(SIGNOFF_CONFIGS))); do signoff validate $$config; done

# Sign-off runs. A release run applies the release bars (make signoff RELEASE=1).
# RECORD=1 writes each run's main figures into runs/signoff.csv, the
# partitions' before the slices'; sign-off refuses it in a release run, whose
# record check compares with the file.
# Each level has one layout and two configurations: LEVEL at the 1.0625 GHz
# grade (941 ps) and LEVEL-1200 at the 1.2 GHz grade (833 ps).
RELEASE ?=
RECORD ?=
SIGNOFF_FLAGS := $(if $(RELEASE),--release) $(if $(RECORD),--record)
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIGS := $(LEVELS) $(addsuffix -1200,$(LEVELS))
signoff_level = $(patsubst %-1200,%,$(1))
signoff_name = $(if $(filter slice%,$(1)),$(1)-$(SLICE_REVISION),$(1))
signoff_args = $(if $(filter slice%,$(1)),-D revision=$(SLICE_REVISION))

define signoff_rules
signoff-$(1): gds-$(call signoff_level,$(1))
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) $$(call signoff_args,$(1))

# The run alone, on layouts already built, so that runs side by side never
# check the same stamps at once
signoff-run-$(1):
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) $$(call signoff_args,$(1))

# Run the sign-off only where no run exists of the files as they are now
signoff-current-$(1): gds-$(call signoff_level,$(1))
	@if $(PYTHON) scripts/signoff_current.py $(BUILD)/signoff/$$(call signoff_name,$(1))/report.json; then \
	  echo "signoff: the run $$(call signoff_name,$(1)) is of the current files"; \
	else \
	  $(MAKE) --no-print-directory signoff-$(1); \
	fi
.PHONY: signoff-$(1) signoff-run-$(1) signoff-current-$(1)
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_rules,$(config))))

# Every level rebuilt to GDS and signed off, then the project's checks on the
# signed-off layouts and the hand-off. Independent steps run side by side;
# each step's log is in build/logs.
SIGNOFF_LOGS := $(BUILD)/logs

# $(call side_by_side,NAME COMMAND;NAME COMMAND;...): run commands at once, each into its log
define side_by_side
	@mkdir -p $(SIGNOFF_LOGS)
	@pids=(); names=(); \
	while IFS='|' read -r name command; do \
	  [ -n "$$name" ] || continue; \
	  echo "signoff: $$name started at $$(date -u +%H:%M:%S), log in $(SIGNOFF_LOGS)/$$name.log"; \
	  ( start=$$(date +%s); status=0; eval "$$command" > $(SIGNOFF_LOGS)/$$name.log 2>&1 || status=$$?; \
	    echo "signoff: $$name ended with exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LOGS)/times.txt; exit $$status ) & \
	  pids+=($$!); names+=($$name); \
	done <<< "$$(printf '%s\n' $(1))"; \
	failed=0; for index in $${!pids[@]}; do \
	  wait $${pids[$$index]} || { failed=1; echo "$${names[$$index]}" >> $(SIGNOFF_LOGS)/failed.txt; \
	    echo "signoff: $${names[$$index]} FAILED:"; tail -n 20 $(SIGNOFF_LOGS)/$${names[$$index]}.log; }; \
	done; \
	[ $$failed -eq 0 ] || [ "$(2)" = "go on" ]
endef

SIGNOFF_MAKE := $(MAKE) --no-print-directory RELEASE=$(RELEASE) RECORD=$(RECORD)

# A sign-off step that fails does not stop the later ones, so that a release
# run gives every configuration's verdict; the target fails at the end. The
# project's checks read the slices' sign-off netlists and parasitics, which a
# slice run empties and writes again, so they run after the slice runs, beside
# the hand-off.
signoff:
	@rm -f $(SIGNOFF_LOGS)/times.txt $(SIGNOFF_LOGS)/failed.txt
	$(call side_by_side,'lane-layout|$(SIGNOFF_MAKE) gds-lane abstract-lane' 'exchange-layout|$(SIGNOFF_MAKE) gds-exchange abstract-exchange')
	$(call side_by_side,'signoff-lane|$(SIGNOFF_MAKE) signoff-run-lane' 'signoff-exchange|$(SIGNOFF_MAKE) signoff-run-exchange' \
	  'signoff-lane-1200|$(SIGNOFF_MAKE) signoff-run-lane-1200' 'signoff-exchange-1200|$(SIGNOFF_MAKE) signoff-run-exchange-1200' \
	  'slice-layouts|$(SIGNOFF_MAKE) SLICE_REVISION=base gds-slice abstract-slice && $(SIGNOFF_MAKE) SLICE_REVISION=reduced gds-slice abstract-slice',go on)
	$(call side_by_side,'signoff-slice-base|$(SIGNOFF_MAKE) SLICE_REVISION=base SIGNOFF_JOBS=3 signoff-run-slice' \
	  'signoff-slice-reduced|$(SIGNOFF_MAKE) SLICE_REVISION=reduced SIGNOFF_JOBS=3 signoff-run-slice' \
	  'signoff-slice-1200-base|$(SIGNOFF_MAKE) SLICE_REVISION=base SIGNOFF_JOBS=3 signoff-run-slice-1200' \
	  'signoff-slice-1200-reduced|$(SIGNOFF_MAKE) SLICE_REVISION=reduced SIGNOFF_JOBS=3 signoff-run-slice-1200',go on)
	$(call side_by_side,'checks|$(SIGNOFF_MAKE) checks && $(SIGNOFF_MAKE) sim-frames-wrap && $(SIGNOFF_MAKE) SLICE_REVISION=reduced check-layout-slice check-scan-slice check-clock-skew check-flat-timing \
	    && $(SIGNOFF_MAKE) SLICE_REVISION=base floorplan-check-slice && $(SIGNOFF_MAKE) SLICE_REVISION=reduced floorplan-check-slice' \
	  'handoff|$(SIGNOFF_MAKE) all',go on)
	@for run in lane exchange slice-base slice-reduced lane-1200 exchange-1200 slice-1200-base slice-1200-reduced; do \
	  $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); print("signoff:", sys.argv[2], "SIGNOFF", report["verdict"], "(release)" if report["release"] else "")' \
	    $(BUILD)/signoff/$$run/report.json $$run || echo "signoff: $$run has no report"; \
	done
	@cat $(SIGNOFF_LOGS)/times.txt
	@if [ -s $(SIGNOFF_LOGS)/failed.txt ]; then echo "signoff: steps that failed: $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed.txt)"; exit 1; fi

# Hand-off views of every level: GDS, abstract, timing views, clock arrivals
# and parasitics by corner, netlist and constraints by mode, with checksums
HANDOFF := $(BUILD)/handoff/$(SLICE_REVISION)
handoff_files = $(call pnr_dir,$(1))/finish.gds $(call pnr_dir,$(1))/finish.v $(call abstract_views,$(1))

all:
	$(MAKE) --no-print-directory SLICE_REVISION=base handoff handoff-reports
	$(MAKE) --no-print-directory SLICE_REVISION=reduced handoff handoff-reports

$(BUILD)/%/pnr/finish.v: $(BUILD)/%/pnr/finish.odb
	@test -s $@

# Libraries that each level's netlist links against, at SS, from a hand-off folder
handoff_libs = $(call flat_libs,SS) $(if $(filter slice,$(1)),$(foreach block,$(BLOCKS),$(2)/$(block)_ss.lib))

# $(call handoff_sdc,LEVEL,SDC,NETLIST,SPEF[,FOLDER]): read constraints alone on a level's netlist and parasitics
handoff_sdc = HANDOFF_SDC=$(2) HANDOFF_TOP=$(call level_top,$(1)) HANDOFF_LIBS="$(call handoff_libs,$(1),$(or $(5),$(HANDOFF)))" \
  HANDOFF_NETLIST=$(3) HANDOFF_SPEF=$(4) $(OPEN_STA) -no_init -exit $(CHECK_SCRIPTS)/handoff_sdc.tcl

# $(call handoff_sdc_check,LEVEL,MODE,PERIOD): the check on the hand-off folder
handoff_sdc_check = $(call tool_check,handoff,$(call handoff_sdc,$(1),$(HANDOFF)/$(1).$(2).$(3)ps.sdc,$(HANDOFF)/$(call level_top,$(1)).v,$(HANDOFF)/$(1).spef,$(HANDOFF)),$(CHECKS_DIR)/handoff/$(SLICE_REVISION)_$(1)_$(2)_$(3).log)

handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@$(foreach level,$(LEVELS),for file in $(call handoff_files,$(level)); do \
	  name=$$(basename $$file); cp $$file $(HANDOFF)/$$(echo $$name | sed 's/^finish/$(call level_top,$(level))/'); \
	done;)
	$(call handoff_sdc_check,lane,func,941)
	$(call handoff_sdc_check,lane,func,833)
	$(call handoff_sdc_check,lane,shift,941)
	$(call handoff_sdc_check,lane,shift,833)
	$(call handoff_sdc_check,exchange,func,941)
	$(call handoff_sdc_check,exchange,func,833)
	$(call handoff_sdc_check,exchange,shift,941)
	$(call handoff_sdc_check,exchange,shift,833)
	$(call handoff_sdc_check,slice,func,941)
	$(call handoff_sdc_check,slice,func,833)
	$(call handoff_sdc_check,slice,shift,941)
	$(call handoff_sdc_check,slice,shift,833)
	@cd $(HANDOFF) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF), listed with their checksums in SHA256SUMS"

# The hand-off check must fail on the project's own constraints, which source a file
check-handoff-sdc-bad:
	$(call expect_failure,$@,$(call handoff_sdc,lane,constraints/lane.func.sdc,$(call pnr_dir,lane)/finish.v,$(call pnr_dir,lane)/abstract/lane.spef),$(CHECKS_DIR)/handoff_bad/check.log,handoff: FAIL lane.func.sdc is not plain SDC)

# Sign-off reports for the hand-off: each level's report, its IR logs and its
# setup and hold reports by mode and corner at both grades, from runs of the
# current files
HANDOFF_RUNS = lane exchange slice-$(SLICE_REVISION) lane-1200 exchange-1200 slice-1200-$(SLICE_REVISION)

handoff-reports: $(addprefix signoff-current-,$(SIGNOFF_CONFIGS))
	@for run in $(HANDOFF_RUNS); do \
	  source=$(BUILD)/signoff/$$run; target=$(HANDOFF)/reports/$$run; \
	  mkdir -p $$target; cp $$source/report.json $$source/ir/VDD.log $$source/ir/VSS.log $$target/; \
	  for report in $$source/timing/*/*/setup.rpt $$source/timing/*/*/hold.rpt; do \
	    name=$$(echo $${report#$$source/timing/} | tr / _); cp $$report $$target/$$name; \
	  done; \
	done
	@cp runs/runs.csv runs/signoff.csv signoff/pending $(HANDOFF)/reports/
	@cd $(HANDOFF) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS
	@echo "handoff: reports of $(HANDOFF_RUNS) in $(HANDOFF)/reports, $$(find $(HANDOFF) -type f | wc -l) files listed in SHA256SUMS"

# Worst setup path of each class at a level's stage (CLASS_STAGE), on the
# database as it is, timed at CORE_PERIOD_PS: the report may time a layout at
# the other grade's period, so it never rebuilds one
CLASS_STAGE ?= place

define class_rules
classes-$(1):
	@test -s $(call pnr_dir,$(1))/$$(CLASS_STAGE).odb || { echo "classes: no $(call pnr_dir,$(1))/$$(CLASS_STAGE).odb; build it first"; exit 1; }
	$(call pnr_env,$(1)) CORE_PERIOD_PS=$$(CORE_PERIOD_PS) PNR_CLASS_STAGE=$$(CLASS_STAGE) $$(PNR_STAGE_RUN) flow/common/path_classes.tcl 2>&1 \
	  | tee $(call pnr_dir,$(1))/logs/classes_$$(CLASS_STAGE).log | grep 'classes:'
	@test -s $(call pnr_dir,$(1))/reports/path_classes_$$(CLASS_STAGE)_$$(CORE_PERIOD_PS).txt

.PHONY: classes-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call class_rules,$(level))))

# Clock arrival, setup and hold at each macro pin of a finished partition, and
# at the enables of the macro clock gates, at SS and at FF, timed at
# CORE_PERIOD_PS on the database as it is
define macro_pin_rules
macro-pins-$(1):
	@test -s $(call pnr_dir,$(1))/finish.odb || { echo "macro pins: no $(call pnr_dir,$(1))/finish.odb; build it first"; exit 1; }
	$(foreach corner,ss ff,$(call pnr_env,$(1)) CORE_PERIOD_PS=$$(CORE_PERIOD_PS) PNR_CORNERS=$(corner) $$(PNR_STAGE_RUN) flow/common/macro_pins.tcl 2>&1 \
	  | tee $(call pnr_dir,$(1))/logs/macro_pins_$(corner)_$$(CORE_PERIOD_PS).log | grep 'macro pins:'
	)@cat $(foreach corner,ss ff,$(call pnr_dir,$(1))/reports/macro_pins_$(corner)_$$(CORE_PERIOD_PS).txt)

.PHONY: macro-pins-$(1)
endef
$(foreach level,$(BLOCKS),$(eval $(call macro_pin_rules,$(level))))

# Pictures in the documents: the partitions at 900 pixels across, and the
# slice's small pictures of both revisions
DOC_PICTURE_WIDTH := 900

doc-pictures: $(call pnr_dir,lane)/finish.odb $(call pnr_dir,exchange)/finish.odb
	$(foreach level,$(BLOCKS),QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call pnr_dir,$(level))/finish.def PICTURE_PNG=doc/images/$(level).png \
	  PICTURE_WIDTH=$(DOC_PICTURE_WIDTH) PICTURE_LEFS="$(call level_lefs,$(level))" $(PICTURE_TOOL) -gui -no_init scripts/layout_picture.tcl;)
	$(MAKE) --no-print-directory SLICE_REVISION=base picture-slice
	$(MAKE) --no-print-directory SLICE_REVISION=reduced picture-slice
	cp $(BUILD)/slice-base/pnr/finish_small.png doc/images/slice.png
	cp $(BUILD)/slice-reduced/pnr/finish_small.png doc/images/slice_reduced.png

# Continuous integration

# Steps of .ci/run. The physical flow's include gives place-lane,
# PLACED_NETLIST_lane and floorplan-check.
CI_STEPS := ci-function ci-grade-1200 check-designs check-designs-bad place-lane check-macro-gates-bad ci-equiv-lane early-lane early-exchange early-slice early-lane-1200 early-exchange-1200 early-slice-1200 floorplan-check \
  check-vt check-vt-bad check-scan-lane check-scan-bad check-reset check-reset-bad check-reset-unqualified-bad sim-frames-wrap check-latency check-latency-bad \
  check-layout-bad check-flat-timing-bad check-clock-skew-bad check-partition-budgets-bad sim

ci-function:
	signoff run signoff/slice.toml --only lock,design,bench,coverage,mutants

# The 1.2 GHz grade's configurations write folders of their own, so that they
# never empty a whole run's. CI runs their lock and design checks; the bench
# at 833 ps runs in CI's make sim.
ci-grade-1200:
	signoff run signoff/lane-1200.toml --only lock,design --out $(BUILD)/signoff-ci/lane-1200
	signoff run signoff/exchange-1200.toml --only lock,design --out $(BUILD)/signoff-ci/exchange-1200
	signoff run signoff/slice-1200.toml --only lock,design --out $(BUILD)/signoff-ci/slice-1200-base

ci-equiv-lane:
	@test -n "$(PLACED_NETLIST_lane)" || { echo "ci: the physical flow names no placed lane netlist"; exit 1; }
	$(MAKE) --no-print-directory equiv-lane EQ_NETLIST=$(PLACED_NETLIST_lane)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth $(BUILD)/$(level)/equiv) $(SIM_DIR)

FORCE:

.PHONY: all doc-pictures handoff handoff-reports check-handoff-sdc-bad help signoff-lane signoff-exchange signoff-slice synth $(addprefix synth-,$(LEVELS)) sim early validate signoff ci ci-function ci-grade-1200 ci-equiv-lane clean FORCE
