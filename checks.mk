# Project checks beside the sign-off, included by the Makefile

include tools/checks_tools.mk

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR := $(BUILD)/work_checks
CHECK_CASES := tests/cases/checks
CHECK_SCRIPTS := scripts/checks
CHECK_THREADS ?= 4
OPEN_STA ?= sta
OPEN_ROAD ?= openroad

# Sign-off run names. A level is checked on the final layout of its whole
# sign-off run, else on the physical flow's finished one, else on the placed one.
SIGNOFF_NAME_lane := lane
SIGNOFF_NAME_exchange := exchange
SIGNOFF_NAME_slice := slice-$(SLICE_REVISION)
final_netlist = $(BUILD)/signoff/$(SIGNOFF_NAME_$(1))/layout/final.v
final_def = $(BUILD)/signoff/$(SIGNOFF_NAME_$(1))/layout/final.def
finish_dir = $(call pnr_dir,$(1))
check_netlist = $(firstword $(wildcard $(call final_netlist,$(1)) $(call finish_dir,$(1))/finish.v $(call pnr_dir,$(1))/place.v) $(BUILD)/$(1)/synth/synth.v)
check_def = $(firstword $(wildcard $(call final_def,$(1)) $(call finish_dir,$(1))/finish.def) $(call pnr_dir,$(1))/place.def)
TOP_lane := dmp_lane
TOP_exchange := dmp_exchange
TOP_slice := dmp_slice

# Cell models

# The kit models its cells in the RVT flavour only, so run-time copies rename
# them to the LVT and SLVT cells that the netlists place
KIT_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v
CHECK_CELLS_DIR := $(CHECKS_DIR)/cells
CHECK_CELLS := $(addprefix $(CHECK_CELLS_DIR)/L_,$(KIT_CELL_FILES)) $(addprefix $(CHECK_CELLS_DIR)/SL_,$(KIT_CELL_FILES))
MACRO_MODELS := tb/macros/fakeram7_256x34.sv tb/macros/fakeregfile_128x64.sv

$(CHECK_CELLS_DIR)/L_%.v: $(KIT_STDCELL)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_CELLS_DIR)/SL_%.v: $(KIT_STDCELL)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Scan shift

scan_report = $(call pnr_dir,$(1))/reports/scan_chains.txt
SCAN_CLOCKS_lane := --clock clk
SCAN_CLOCKS_exchange := --clock clk
SCAN_CLOCKS_slice := --clock clk --clock pclk
SCAN_HIGH := --high rst_n --high presetn
SCAN_BLOCKS_lane :=
SCAN_BLOCKS_exchange :=
SCAN_BLOCKS_slice := \
  --block u_lane_xi:$(call scan_report,lane):0 --block u_lane_xq:$(call scan_report,lane):4 \
  --block u_lane_yi:$(call scan_report,lane):8 --block u_lane_yq:$(call scan_report,lane):12 \
  --block u_exchange:$(call scan_report,exchange):16 \
  --extra $(call check_netlist,lane) --extra $(call check_netlist,exchange)

# $(call scan_shift,LEVEL,NETLIST,WORK_DIR)
scan_shift = $(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py check --level $(1) --top $(TOP_$(1)) --netlist $(2) \
  --chains $(call scan_report,$(1)) $(SCAN_BLOCKS_$(1)) $(SCAN_CLOCKS_$(1)) $(SCAN_HIGH) --work $(3) \
  --sim "$(call gate_sim_run,scan_shift_tb,$(CHECK_CELLS) $(MACRO_MODELS),)"

define scan_rules
check-scan-$(1): $(CHECK_CELLS)
	$$(call scan_shift,$(1),$$(call check_netlist,$(1)),$(CHECKS_DIR)/scan/$(1))

.PHONY: check-scan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

check-scan: $(addprefix check-scan-,$(LEVELS))

# The check must fail on a lane netlist with one chain cut, as the case file gives
SCAN_BAD_CASE := $(CHECK_CASES)/scan_chain_cut.txt
SCAN_BAD_CHAIN = $(shell sed -n 's/^chain *//p' $(SCAN_BAD_CASE))

check-scan-bad: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan/bad
	$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py cut --netlist $(call check_netlist,lane) --chains $(call scan_report,lane) \
	  --chain '$(SCAN_BAD_CHAIN)' --out $(CHECKS_DIR)/scan/bad/lane_cut.v
	$(call expect_failure,$@,$(call scan_shift,lane,$(CHECKS_DIR)/scan/bad/lane_cut.v,$(CHECKS_DIR)/scan/bad),$(CHECKS_DIR)/scan/bad/check.log,FAIL chain $(subst [,\[,$(subst ],\],$(SCAN_BAD_CHAIN))) )

.PHONY: check-scan check-scan-bad

# Simulations of the RTL

# $(call patched_rtl,PATCH,DIR): the slice's RTL copied into DIR and patched there
patched_rtl = rm -rf $(2)/rtl && mkdir -p $(2) && cp --parents $(call rtl_files,slice) $(2)/ && patch -s -d $(2) -p1 < $(1)

CHECK_NAMES := scan|reset|vt|layout|latency|timing|skew|budget|pins|identity|designs|macro gates
RTL_MODELS := $(CHECK_CELLS_DIR)/L_asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS)

# $(call expect_failure,TARGET,COMMAND,LOG,PATTERN): pass only if the command fails with PATTERN in its output
define expect_failure
	@mkdir -p $(dir $(3))
	@if $(2) > $(3) 2>&1; then \
	  cat $(3); echo "$(1): the bad input passed"; exit 1; \
	fi; \
	grep -E '^ *($(CHECK_NAMES)): ' $(3) || true; \
	if grep -qE '$(4)' $(3); then \
	  echo "$(1): the bad input failed, as it must"; \
	else \
	  echo "$(1): the check failed, but without the expected fault"; exit 1; \
	fi
endef

# Four-state reset

# $(call reset_x,RTL_FILES,WORK_DIR)
reset_x = $(PYTHON) $(CHECK_SCRIPTS)/sim_check.py --name reset --work $(2) \
  --sim "$(call sim_run,reset_x_tb,$(RTL_MODELS),)" $(addprefix --file ,$(1) $(CHECK_SCRIPTS)/reset_x_tb.sv) \
  --case core=+reset=core --case apb=+reset=apb --case both=+reset=both

check-reset: $(RTL_MODELS)
	$(call reset_x,$(call rtl_files,slice),$(CHECKS_DIR)/reset)

RESET_BAD_CASE := $(CHECK_CASES)/reset_lost.patch

check-reset-bad: $(RTL_MODELS)
	$(call patched_rtl,$(RESET_BAD_CASE),$(CHECKS_DIR)/reset_bad)
	$(call expect_failure,$@,$(call reset_x,$(addprefix $(CHECKS_DIR)/reset_bad/,$(call rtl_files,slice)),$(CHECKS_DIR)/reset_bad),$(CHECKS_DIR)/reset_bad/check.log,X or Z on)

# The lane's parity error flags taken from every SRAM output, which stay
# unknown until the first read
RESET_UNQUALIFIED_CASE := $(CHECK_CASES)/store_error_unqualified.patch

check-reset-unqualified-bad: $(RTL_MODELS)
	$(call patched_rtl,$(RESET_UNQUALIFIED_CASE),$(CHECKS_DIR)/reset_unqualified)
	$(call expect_failure,$@,$(call reset_x,$(addprefix $(CHECKS_DIR)/reset_unqualified/,$(call rtl_files,slice)),$(CHECKS_DIR)/reset_unqualified),$(CHECKS_DIR)/reset_unqualified/check.log,X or Z on u_lane)

# Handshake to bank write latency, on the bench's sustained run

# The bench's sustained run at each grade's core period
LATENCY_CASES := $(foreach period,$(GRADE_PERIODS),--case workload_$(period)='+test=workload +period_ns=0.$(period)')

# $(call latency,RTL_FILES,WORK_DIR)
latency = $(PYTHON) $(CHECK_SCRIPTS)/sim_check.py --name latency --work $(2) \
  --sim "$(call sim_run,latency_tb,$(RTL_MODELS),)" \
  $(addprefix --file ,$(1) $(call bench_field,files) $(CHECK_SCRIPTS)/latency_tb.sv) $(LATENCY_CASES)

check-latency: $(RTL_MODELS)
	$(call latency,$(call rtl_files,slice),$(CHECKS_DIR)/latency)

LATENCY_BAD_CASE := $(CHECK_CASES)/latency_extra_stages.patch

check-latency-bad: $(RTL_MODELS)
	$(call patched_rtl,$(LATENCY_BAD_CASE),$(CHECKS_DIR)/latency_bad)
	$(call expect_failure,$@,$(call latency,$(addprefix $(CHECKS_DIR)/latency_bad/,$(call rtl_files,slice)),$(CHECKS_DIR)/latency_bad),$(CHECKS_DIR)/latency_bad/check.log,latency: FAIL .* written 1[6-9] cycles after)

.PHONY: check-reset check-reset-bad check-latency check-latency-bad

# $(call tool_check,NAME,COMMAND,LOG): run an open tool's check script, showing its output as it
# runs, and pass only on exit 0 with a PASS verdict as its last verdict line
define tool_check
	@mkdir -p $(dir $(3))
	@status=0; $(2) 2>&1 | tee $(3) || status=$$?; \
	last=$$(grep -E '^$(1): (PASS|FAIL)' $(3) | tail -1 || true); \
	if [ $$status -ne 0 ] || [ "$${last#$(1): PASS}" = "$$last" ]; then \
	  echo "$(1): FAIL, exit $$status, last verdict '$$last', log in $(3)"; exit 1; \
	fi
endef

# Utilization, channels and routing layers

LAYOUT_UTILIZATION_lane := 52
LAYOUT_UTILIZATION_exchange := 46
LAYOUT_TOP_LAYER_lane := M5
LAYOUT_TOP_LAYER_exchange := M6
LAYOUT_TOP_LAYER_slice := M7
LAYOUT_CHANNEL_slice := 12

# $(call layout_check,LEVEL,DEF)
layout_check = LAYOUT_LEVEL=$(1) LAYOUT_DEF=$(2) LAYOUT_LEFS="$(call level_lefs,$(1))" \
  LAYOUT_TOP_LAYER=$(LAYOUT_TOP_LAYER_$(1)) LAYOUT_UTILIZATION=$(LAYOUT_UTILIZATION_$(1)) \
  LAYOUT_CHANNEL=$(LAYOUT_CHANNEL_$(1)) $(OPEN_ROAD) -no_init -threads $(CHECK_THREADS) -exit $(CHECK_SCRIPTS)/layout_check.tcl

define layout_rules
check-layout-$(1):
	@echo "layout: $(1) from $$(call check_def,$(1))$$(if $$(filter %/place.def,$$(call check_def,$(1))), (the placed layout, since no final one exists yet))"
	$$(call tool_check,layout,$$(call layout_check,$(1),$$(call check_def,$(1))),$(CHECKS_DIR)/layout/$(1).log)

.PHONY: check-layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

check-layout: $(addprefix check-layout-,$(LEVELS))

# Every bad layout must fail: a crowded lane with a wire above M5, a loose lane, and a top with a wide channel and a wire on M8
check-layout-bad: $(foreach block,$(BLOCKS),$(call pnr_dir,$(block))/abstract/$(block).lef)
	$(call expect_failure,$@,$(call layout_check,lane,$(CHECK_CASES)/lane_crowded.def),$(CHECKS_DIR)/layout_bad/lane.log,FAIL utilization .* over the limit)
	@grep -q 'FAIL .* reach above M5' $(CHECKS_DIR)/layout_bad/lane.log || { echo "$@: no layer fault found in the crowded lane"; exit 1; }
	$(call expect_failure,$@,$(call layout_check,lane,$(CHECK_CASES)/lane_loose.def),$(CHECKS_DIR)/layout_bad/lane_loose.log,FAIL utilization .* under the floor)
	$(call expect_failure,$@,$(call layout_check,slice,$(CHECK_CASES)/slice_wide_channel.def),$(CHECKS_DIR)/layout_bad/slice.log,FAIL channel .* over the limit)
	@grep -q 'FAIL .* reach above M7' $(CHECKS_DIR)/layout_bad/slice.log || { echo "$@: no layer fault found in the wide-channel top"; exit 1; }

.PHONY: check-layout check-layout-bad

# Threshold flavour mix

VT_LIMIT := 35
VT_BLOCKS := --block fakeram7_256x34 --block fakeregfile_128x64 --block dmp_lane --block dmp_exchange

check-vt:
	$(PYTHON) $(CHECK_SCRIPTS)/vt_mix.py --netlist 'lane*4=$(call check_netlist,lane)' \
	  --netlist exchange=$(call check_netlist,exchange) --netlist slice=$(call check_netlist,slice) $(VT_BLOCKS) --limit $(VT_LIMIT)

check-vt-bad:
	$(call expect_failure,$@,$(PYTHON) $(CHECK_SCRIPTS)/vt_mix.py --netlist lane=$(CHECK_CASES)/vt_heavy.v --limit $(VT_LIMIT),$(CHECKS_DIR)/vt_bad/check.log,FAIL lane: SLVT .* over the limit)

.PHONY: check-vt check-vt-bad

# Flat timing across the hierarchy, on the sign-off runs' final netlists and parasitics

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_DIR ?= $(CHECKS_DIR)/flat/$(SLICE_REVISION)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
flat_libs = $(foreach vt,LVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT_LIB)/fakeram7_256x34.lib $(KIT_LIB)/fakeregfile_128x64.lib
signoff_spef = $(BUILD)/signoff/$(SIGNOFF_NAME_$(1))/parasitics/$(2).spef
FLAT_NETLISTS = $(foreach level,lane exchange slice,$(call final_netlist,$(level)))
flat_block_spefs = $(foreach lane,xi xq yi yq,u_lane_$(lane) $(call signoff_spef,lane,$(1))) u_exchange $(call signoff_spef,exchange,$(1))

# $(call flat_timing,MODE,CORNER,TOP,NETLISTS,SDC,TOP_SPEF,BLOCK_SPEFS)
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(3) FLAT_LIBS="$(call flat_libs,$(2))" FLAT_NETLISTS="$(4)" \
  FLAT_SDC="$(5)" FLAT_SPEF_TOP="$(6)" FLAT_SPEF_BLOCKS="$(7)" $(OPEN_STA) -no_init -exit $(CHECK_SCRIPTS)/flat_timing.tcl

# Both grades' periods, each mode, setup at SS and hold at FF
FLAT_PERIODS := $(GRADE_PERIODS)

check-flat-timing:
	@missing=0; for netlist in $(FLAT_NETLISTS); do \
	  if [ ! -s $$netlist ]; then echo "timing: FAIL no routed netlist $$netlist, run the level's whole sign-off first"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "timing: FAIL flat timing could not run"; exit 1; fi
	@mkdir -p $(addprefix $(FLAT_DIR)/,$(FLAT_PERIODS))
	@failed=0; \
	$(foreach period,$(FLAT_PERIODS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "timing: $(SLICE_REVISION) at $(period) ps, $(mode) at $(corner)"; \
	  status=0; CORE_PERIOD_PS=$(period) $(call flat_timing,$(mode),$(corner),dmp_slice,$(FLAT_NETLISTS),constraints/slice.$(mode).sdc,$(call signoff_spef,slice,$(corner)),$(call flat_block_spefs,$(corner))) \
	    > $(FLAT_DIR)/$(period)/$(mode)_$(corner).log 2>&1 || status=$$?; \
	  grep '^timing: ' $(FLAT_DIR)/$(period)/$(mode)_$(corner).log || true; \
	  if [ $$status -ne 0 ] || ! tail -1 $(FLAT_DIR)/$(period)/$(mode)_$(corner).log | grep -q '^timing: PASS'; then failed=$$((failed + 1)); fi;))) \
	if [ $$failed -ne 0 ]; then echo "timing: FAIL flat timing of $(SLICE_REVISION), $$failed of $(words $(FLAT_PERIODS) $(FLAT_PERIODS) $(FLAT_PERIODS) $(FLAT_PERIODS)) sessions failed, logs in $(FLAT_DIR)"; exit 1; fi; \
	echo "timing: PASS flat timing of $(SLICE_REVISION), setup and hold in both modes at SS and FF at $(FLAT_PERIODS) ps"

# The check must fail on a pair of small blocks whose clock is far too fast
FLAT_BAD_DIR := $(CHECK_CASES)
check-flat-timing-bad:
	$(call expect_failure,$@,$(call flat_timing,func,SS,flat_pair,$(FLAT_BAD_DIR)/flat_pair.v,$(FLAT_BAD_DIR)/flat_pair_fast.sdc,$(FLAT_BAD_DIR)/flat_pair.spef,u_first $(FLAT_BAD_DIR)/flat_block.spef u_second $(FLAT_BAD_DIR)/flat_block.spef),$(CHECKS_DIR)/flat_bad/check.log,timing: FAIL func SS: worst setup slack -)

.PHONY: check-flat-timing check-flat-timing-bad

# Clock skew between the partitions, on the same netlists and parasitics

CLOCK_SKEW_LIMIT ?= 25
CLOCK_SKEW_CORNERS := SS FF
CLOCK_SKEW_ARRIVAL_SS := late
CLOCK_SKEW_ARRIVAL_FF := early

# $(call clock_skew,CORNER,TOP,NETLISTS,SDC,TOP_SPEF,BLOCK_SPEFS,TOP_CLOCKS)
clock_skew = SKEW_CORNER=$(1) SKEW_ARRIVAL=$(CLOCK_SKEW_ARRIVAL_$(1)) SKEW_TOP=$(2) SKEW_LIBS="$(call flat_libs,$(1))" \
  SKEW_NETLISTS="$(3)" SKEW_SDC="$(4)" SKEW_SPEF_TOP="$(5)" SKEW_SPEF_BLOCKS="$(6)" SKEW_CLOCK=clk SKEW_TOP_CLOCKS="$(7)" \
  SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(OPEN_STA) -no_init -exit $(CHECK_SCRIPTS)/clock_skew.tcl

check-clock-skew:
	@missing=0; for netlist in $(FLAT_NETLISTS); do \
	  if [ ! -s $$netlist ]; then echo "skew: FAIL no routed netlist $$netlist, run the level's whole sign-off first"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "skew: FAIL clock skew could not run"; exit 1; fi
	@mkdir -p $(CHECKS_DIR)/skew/$(SLICE_REVISION)
	@failed=0; \
	$(foreach period,$(GRADE_PERIODS),$(foreach corner,$(CLOCK_SKEW_CORNERS), \
	  echo "skew: $(SLICE_REVISION) func at $(period) ps at $(corner)"; \
	  log=$(CHECKS_DIR)/skew/$(SLICE_REVISION)/func_$(period)_$(corner).log; status=0; \
	  CORE_PERIOD_PS=$(period) $(call clock_skew,$(corner),dmp_slice,$(FLAT_NETLISTS),constraints/slice.func.sdc,$(call signoff_spef,slice,$(corner)),$(call flat_block_spefs,$(corner)),pclk) \
	    2>&1 | tee $$log | grep --line-buffered '^skew: ' || status=$$?; \
	  if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q '^skew: PASS'; then \
	    echo "skew: FAIL func at $(period) ps at $(corner), exit $$status, log in $$log"; failed=$$((failed + 1)); \
	  fi;)) \
	if [ $$failed -ne 0 ]; then echo "skew: FAIL clock skew of $(SLICE_REVISION), $$failed sessions failed"; exit 1; fi; \
	echo "skew: PASS clock skew of $(SLICE_REVISION), group means within $(CLOCK_SKEW_LIMIT) ps at $(CLOCK_SKEW_CORNERS) at $(GRADE_PERIODS) ps"

# The check must fail on a pair of small blocks, one of them behind three delay cells
check-clock-skew-bad:
	$(call expect_failure,$@,$(call clock_skew,SS,clock_skew_pair,$(CHECK_CASES)/clock_skew_pair.v,$(CHECK_CASES)/clock_skew_pair.sdc,$(CHECK_CASES)/clock_skew_pair.spef,u_first $(CHECK_CASES)/clock_skew_block.spef u_second $(CHECK_CASES)/clock_skew_block.spef,),$(CHECKS_DIR)/skew_bad/check.log,skew: FAIL SS: spread of the group means .* over the limit)

.PHONY: check-clock-skew check-clock-skew-bad

# Pins, tracks, rows and partitions of the reduced revision against the base

revision_def = $(firstword $(wildcard $(BUILD)/signoff/slice-$(1)/layout/final.def) $(BUILD)/slice-$(1)/pnr/finish.def)
PIN_SHIFT := 12.42
PIN_MARGIN := 1.08
pin_compare = $(PYTHON) $(CHECK_SCRIPTS)/pin_compare.py --base $(1) --reduced $(2) --shift $(PIN_SHIFT) --margin $(PIN_MARGIN)

check-pins:
	$(call tool_check,pins,$(call pin_compare,$(call revision_def,base),$(call revision_def,reduced)),$(CHECKS_DIR)/pins/check.log)

# The check must fail on a reduced layout with one west pin moved, as the case file gives
PIN_BAD_CASE := $(CHECK_CASES)/pin_moved.txt
PIN_BAD_NAME = $(shell sed -n 's/^pin *//p' $(PIN_BAD_CASE))
PIN_BAD_DX = $(shell sed -n 's/^dx_um *//p' $(PIN_BAD_CASE))

check-pins-bad:
	@mkdir -p $(CHECKS_DIR)/pins_bad
	$(PYTHON) $(CHECK_SCRIPTS)/pin_compare.py move --def $(call revision_def,reduced) --pin '$(PIN_BAD_NAME)' \
	  --dx $(PIN_BAD_DX) --out $(CHECKS_DIR)/pins_bad/reduced_moved.def
	$(call expect_failure,$@,$(call pin_compare,$(call revision_def,base),$(CHECKS_DIR)/pins_bad/reduced_moved.def),$(CHECKS_DIR)/pins_bad/check.log,pins: FAIL pin $(subst [,\[,$(subst ],\],$(PIN_BAD_NAME))) at)

.PHONY: check-pins check-pins-bad

# Die and pins of both revisions against release 1.0's pin lists, which
# scripts/checks/release_pins.py extract wrote from that release's layouts

RELEASE_PINS := flow/slice/pins/release-1.0
release_pins = $(PYTHON) $(CHECK_SCRIPTS)/release_pins.py compare --def $(1) --list $(2)

check-release-pins:
	$(call tool_check,pins,$(call release_pins,$(call revision_def,base),$(RELEASE_PINS)-base.txt),$(CHECKS_DIR)/release_pins/base.log)
	$(call tool_check,pins,$(call release_pins,$(call revision_def,reduced),$(RELEASE_PINS)-reduced.txt),$(CHECKS_DIR)/release_pins/reduced.log)

# The check must fail on the base layout with the case file's pin moved
check-release-pins-bad:
	@mkdir -p $(CHECKS_DIR)/release_pins_bad
	$(PYTHON) $(CHECK_SCRIPTS)/pin_compare.py move --def $(call revision_def,base) --pin '$(PIN_BAD_NAME)' \
	  --dx $(PIN_BAD_DX) --out $(CHECKS_DIR)/release_pins_bad/base_moved.def
	$(call expect_failure,$@,$(call release_pins,$(CHECKS_DIR)/release_pins_bad/base_moved.def,$(RELEASE_PINS)-base.txt),$(CHECKS_DIR)/release_pins_bad/check.log,pins: FAIL pin $(subst [,\[,$(subst ],\],$(PIN_BAD_NAME))) at)

.PHONY: check-release-pins check-release-pins-bad

# Layout identity of the partitions in both revisions' merged GDS

IDENTITY_BASE := $(BUILD)/slice-base/pnr/finish.gds
IDENTITY_REDUCED := $(BUILD)/slice-reduced/pnr/finish.gds
IDENTITY_PARTITIONS := --partition 'dmp_lane*4=$(call pnr_dir,lane)/finish.gds' \
  --partition 'dmp_exchange*1=$(call pnr_dir,exchange)/finish.gds'
identity = $(PYTHON) $(CHECK_SCRIPTS)/gds_identity.py check --base $(1) --reduced $(2) --top $(TOP_slice) \
  $(IDENTITY_PARTITIONS) --threads $(CHECK_THREADS)

check-identity:
	$(call tool_check,identity,$(call identity,$(IDENTITY_BASE),$(IDENTITY_REDUCED)),$(CHECKS_DIR)/identity/check.log)

# The check must fail on a copy of the base GDS with one 0.1 um box on M2 in the
# lane, over the store SRAM u_sram_lo, whose obstruction keeps the router off M2 there
IDENTITY_BAD := $(CHECKS_DIR)/identity_bad/slice_base_box.gds

check-identity-bad:
	@mkdir -p $(dir $(IDENTITY_BAD))
	$(PYTHON) $(CHECK_SCRIPTS)/gds_identity.py add-box --gds $(IDENTITY_BASE) --cell dmp_lane --layer 20/0 \
	  --x 4.7 --y 22.0 --size 0.1 --out $(IDENTITY_BAD)
	$(call expect_failure,$@,$(call identity,$(IDENTITY_BASE),$(IDENTITY_BAD)),$(CHECKS_DIR)/identity_bad/check.log,identity: FAIL dmp_lane .*layer 20/0 differs)

.PHONY: check-identity check-identity-bad

# Design descriptions of the 1.2 GHz grade: each is its base with the core
# clock at 833 ps, so that both grades judge the same design and bench

GRADE_DESIGNS := --pair designs/lane.json=designs/lane-1200.json --pair designs/exchange.json=designs/exchange-1200.json \
  --pair designs/slice.json=designs/slice-1200.json
grade_designs = $(PYTHON) $(CHECK_SCRIPTS)/grade_designs.py --clock clk --period-ns 0.833 $(1)

check-designs:
	$(call tool_check,designs,$(call grade_designs,$(GRADE_DESIGNS)),$(CHECKS_DIR)/designs/check.log)

# The check must fail on a lane description of the grade that lacks the base's last bench run
check-designs-bad:
	$(call expect_failure,$@,$(call grade_designs,--pair designs/lane.json=$(CHECK_CASES)/lane-1200_stale.json),$(CHECKS_DIR)/designs_bad/check.log,designs: FAIL .*plusargs has 11 entries, expected 12)

.PHONY: check-designs check-designs-bad

# Macro clock gates

# The flow's stop must fail on the placed lane with one SRAM clock pin taken
# off its gate and hung on a buffer from the clock port
MACRO_GATE_BAD_CASE := $(CHECK_CASES)/macro_gate_bypassed.tcl

check-macro-gates-bad:
	@test -s $(call pnr_dir,lane)/place.odb || { echo "$@: no placed lane; run make place-lane first"; exit 1; }
	$(call expect_failure,$@,$(call pnr_env,lane) PNR_CHECK_STAGE=place $(PNR_STAGE_RUN) $(MACRO_GATE_BAD_CASE),$(CHECKS_DIR)/macro_gates_bad/check.log,macro gates: FAIL u_store.u_sram_lo/clk is not driven by a gate of its own)

.PHONY: check-macro-gates-bad

# Top's part of the paths at the exchange's control and status pins, on the
# flow's extraction at both grades: each pin's slack in the flat slice against
# its slack in the exchange alone, whose constraints give the shares
BUDGET_PATTERNS := wr_* rd_* apr_* half_ok*
BUDGET_GROUPS := wr_* rd_* apr_drop* half_ok* apr_full* apr_frame* apr_start* apr_stray
BUDGET_DIR = $(CHECKS_DIR)/budget/$(SLICE_REVISION)
budget_block_spefs = $(foreach lane,xi xq yi yq,u_lane_$(lane) $(call pnr_dir,lane)/finish.spef) u_exchange $(call pnr_dir,exchange)/finish.spef

# $(call pin_slack,TOP,NETLISTS,TOP_SPEF,BLOCK_SPEFS,SDC,PREFIX,REPORT)
pin_slack = PIN_TOP=$(1) PIN_LIBS="$(call flat_libs,SS)" PIN_NETLISTS="$(2)" PIN_SPEF_TOP=$(3) PIN_SPEF_BLOCKS="$(4)" \
  PIN_SDC=$(5) PIN_PREFIX=$(6) PIN_PATTERNS="$(BUDGET_PATTERNS)" PIN_REPORT=$(7) $(OPEN_STA) -no_init -exit $(CHECK_SCRIPTS)/pin_slack.tcl

# $(call partition_budget,OWN,TOP,PERIOD)
partition_budget = $(PYTHON) $(CHECK_SCRIPTS)/partition_budget.py --own $(1) --top $(2) --shares signoff/exchange.common.toml \
  --groups $(BUDGET_GROUPS) --period $(3)

check-partition-budgets:
	@mkdir -p $(BUDGET_DIR)
	@failed=0; \
	$(foreach period,$(GRADE_PERIODS), \
	  echo "budget: $(SLICE_REVISION) at $(period) ps"; status=0; \
	  { CORE_PERIOD_PS=$(period) $(call pin_slack,dmp_exchange,$(call pnr_dir,exchange)/finish.v,$(call pnr_dir,exchange)/finish.spef,,constraints/exchange.func.sdc,,$(BUDGET_DIR)/own_$(period).txt) \
	  && CORE_PERIOD_PS=$(period) $(call pin_slack,dmp_slice,$(foreach level,lane exchange slice,$(call pnr_dir,$(level))/finish.v),$(call pnr_dir,slice)/finish.spef,$(budget_block_spefs),constraints/slice.func.sdc,u_exchange,$(BUDGET_DIR)/top_$(period).txt) \
	  && $(call partition_budget,$(BUDGET_DIR)/own_$(period).txt,$(BUDGET_DIR)/top_$(period).txt,$(period)); } \
	    > $(BUDGET_DIR)/$(period).log 2>&1 || status=$$?; \
	  grep '^budget: ' $(BUDGET_DIR)/$(period).log || true; \
	  if [ $$status -ne 0 ] || ! tail -1 $(BUDGET_DIR)/$(period).log | grep -q '^budget: PASS'; then failed=$$((failed + 1)); fi;) \
	if [ $$failed -ne 0 ]; then echo "budget: FAIL the top's part of $(SLICE_REVISION), $$failed of $(words $(GRADE_PERIODS)) periods failed, logs in $(BUDGET_DIR)"; exit 1; fi; \
	echo "budget: PASS the top's part of $(SLICE_REVISION) within the exchange's shares at $(GRADE_PERIODS) ps"

# The check must fail where the top leaves 40 ps less than the exchange on one status pin
check-partition-budgets-bad:
	$(call expect_failure,$@,$(call partition_budget,$(CHECK_CASES)/budget_own.txt,$(CHECK_CASES)/budget_top_late.txt,833),$(CHECKS_DIR)/budget_bad/check.log,budget: output apr_frame.*OVER)

.PHONY: check-partition-budgets check-partition-budgets-bad

# All checks, and the bad inputs that each must fail on

CHECKS := check-scan check-reset check-vt check-layout check-latency check-flat-timing check-clock-skew check-partition-budgets check-pins check-release-pins check-identity check-designs
CHECKS_BAD := check-designs-bad check-scan-bad check-reset-bad check-reset-unqualified-bad check-vt-bad check-layout-bad check-latency-bad check-flat-timing-bad check-clock-skew-bad check-pins-bad check-release-pins-bad check-identity-bad check-handoff-sdc-bad check-macro-gates-bad check-partition-budgets-bad

checks:
	@passed=0; failed=0; \
	for target in $(CHECKS) $(CHECKS_BAD); do \
	  echo "checks: $$target"; \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); echo "checks: $$target passed"; \
	  else \
	    failed=$$((failed + 1)); echo "checks: $$target FAILED"; \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: checks
