# Physical flow stages, included by the Makefile

# Runner and threads of every stage
PNR_RUNNER ?= laypnr
PNR_THREADS ?= 4
PNR_STAGE_RUN = $(PNR_RUNNER) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_STAGES := floorplan pdn scan place cts route eco finish
PNR_VIEWS := lef ss ff
export FLOW_HOME ?= /opt/orfs/flow

# Open tool for pictures and the floorplan check
PICTURE_TOOL ?= openroad
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
level_lefs = $(KIT_LEFS) $(if $(filter lane,$(1)),$(KIT_LEF)/fakeram7_256x34.lef) \
  $(if $(filter exchange,$(1)),$(KIT_LEF)/fakeregfile_128x64.lef) \
  $(if $(filter slice,$(1)),$(foreach block,$(BLOCKS),$(BLOCK_BUILD)/$(block)/pnr/abstract/$(block).lef))

# The slice is built in a folder for each revision, from the one netlist
pnr_dir = $(BUILD)/$(1)$(if $(filter slice,$(1)),-$(SLICE_REVISION))/pnr
BASE_PINS := $(BUILD)/slice-base/pnr/reports/pins.txt
PNR_PREVIOUS_pdn := floorplan
PNR_PREVIOUS_scan := pdn
PNR_PREVIOUS_place := scan
PNR_PREVIOUS_cts := place
PNR_PREVIOUS_route := cts
PNR_PREVIOUS_eco := route
PNR_PREVIOUS_finish := eco

# The tree builder's own bound on skew, in ps; the flow passes it on as given
PNR_TREE_OPTIONS := -max_skew 20

# Hold repair on the slice's global routes pads only the ends that miss the
# margin. By default it also pads ends that meet it: in release 2.1 that put a
# hold buffer on most feedthrough outputs, and the slew repair on extracted
# wires then packed 101 buffers of those nets into 10 um2 at the east edge,
# the reduced revision's worst IR drop.
route_hold_options = $(if $(filter slice,$(1)),-hold_missed_only)

abstract_files = $(foreach block,$(BLOCKS),$(BLOCK_BUILD)/$(block)/pnr/abstract/$(block).lef $(foreach corner,ss tt ff,$(BLOCK_BUILD)/$(block)/pnr/abstract/$(block)_$(corner).lib))

# Environment of a stage run
pnr_env = CORE_PERIOD_PS=$(BUILD_PERIOD_PS) PNR_LEVEL=$(1) PNR_REVISION=$(SLICE_REVISION) PNR_OUT=$(call pnr_dir,$(1)) PNR_BLOCK_BUILD=$(BLOCK_BUILD) PNR_NETLIST=$(BUILD)/$(1)/synth/synth.v \
  PNR_SDC=constraints/$(1).func.sdc PNR_THREADS=$(PNR_THREADS) PNR_TREE_OPTIONS="$(PNR_TREE_OPTIONS)" PNR_ROUTE_HOLD_OPTIONS="$(call route_hold_options,$(1))"

# One stage of one level: $(1) level, $(2) stage, $(3) previous stage or empty
define pnr_stage_rules
$(call pnr_dir,$(1))/$(2).sha: FORCE $(if $(3),$(call pnr_dir,$(1))/$(3).odb,$(BUILD)/$(1)/synth/synth.v) $(if $(filter slice,$(1)),$(abstract_files)) $(if $(filter slice-floorplan,$(1)-$(2)),$(if $(filter reduced,$(SLICE_REVISION)),$(BASE_PINS)))
	$$(call stamp,$$@,$(if $(3),$(call pnr_dir,$(1))/$(3).odb,$(BUILD)/$(1)/synth/synth.v) $$(wildcard constraints/*.sdc) $$(filter-out flow/common/abstract.tcl,$$(wildcard flow/common/*.tcl)) flow/$(1)/settings.tcl flow/$(1)/$(2).tcl $$(wildcard flow/$(1)/pins/*.txt) $(if $(filter slice,$(1)),$(abstract_files)) $(if $(filter slice-floorplan,$(1)-$(2)),$(if $(filter reduced,$(SLICE_REVISION)),$(BASE_PINS))),$$(PNR_STAGE_RUN) period $$(BUILD_PERIOD_PS)$(if $(filter slice,$(1)), revision $(SLICE_REVISION)))

$(call pnr_dir,$(1))/$(2).odb: $(call pnr_dir,$(1))/$(2).sha
	@echo "pnr: $(1) $(2)"
	@mkdir -p $(call pnr_dir,$(1))/logs
	$(call pnr_env,$(1)) PNR_STAGE=$(2) $$(PNR_STAGE_RUN) flow/common/run_stage.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/$(2).log
	@test -s $$@

$(2)-$(1): $(call pnr_dir,$(1))/$(2).odb
.PHONY: $(2)-$(1)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage_rules,$(level),$(stage),$(PNR_PREVIOUS_$(stage))))))

# The reduced revision takes its pins from the base revision's floorplan
ifeq ($(SLICE_REVISION),reduced)
$(BASE_PINS):
	$(MAKE) --no-print-directory SLICE_REVISION=base floorplan-slice
endif

# Abstract views of a finished level: the LEF, then each corner's timing view
# and parasitics in a session of its own, then each mode's constraints at the
# core period of each grade, named by that period
abstract_views = $(call pnr_dir,$(1))/abstract/$(1).lef $(call pnr_dir,$(1))/abstract/$(1).spef \
  $(foreach corner,ss tt ff,$(call pnr_dir,$(1))/abstract/$(1)_$(corner).lib $(call pnr_dir,$(1))/abstract/$(1)_$(corner)_clock.txt) \
  $(foreach mode,func shift,$(foreach period,$(GRADE_PERIODS),$(call pnr_dir,$(1))/abstract/$(1).$(mode).$(period)ps.sdc))

define pnr_abstract_rules
$(call abstract_views,$(1)) &: $(call pnr_dir,$(1))/finish.odb flow/common/abstract.tcl flow/common/split_supply_pins.py flow/$(1)/settings.tcl $(wildcard constraints/*.sdc)
	@echo "pnr: $(1) abstract"
	@mkdir -p $(call pnr_dir,$(1))/logs
	$(call pnr_env,$(1)) PNR_VIEW=lef PNR_CORNERS=ss $$(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/abstract_lef.log
	$(foreach corner,ss tt ff,$(call pnr_env,$(1)) PNR_VIEW=$(corner) PNR_CORNERS=$(corner) $$(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/abstract_$(corner).log
	)$(foreach mode,func shift,$(foreach period,$(GRADE_PERIODS),$(call pnr_env,$(1)) CORE_PERIOD_PS=$(period) PNR_VIEW=$(mode) PNR_CORNERS="ss tt ff" PNR_MODE_SDC=constraints/$(1).$(mode).sdc $$(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/abstract_$(mode)_$(period).log
	))@for view in $(call abstract_views,$(1)); do test -s $$$$view || { echo "pnr: $$$$view was not written"; exit 1; }; done

abstract-$(1): $(call pnr_dir,$(1))/abstract/$(1).lef
.PHONY: abstract-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_abstract_rules,$(level))))

# GDS of a finished level: the DEF with the kit's cells and, at the top, the
# partitions' own GDS. The kit's SRAM and register file views have no layout
# and stay black boxes.
GDS_TOOL ?= klayout
KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LAYER_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
level_top = $(if $(filter slice,$(1)),dmp_slice,dmp_$(1))
level_gds = $(if $(filter slice,$(1)),$(foreach block,$(BLOCKS),$(BLOCK_BUILD)/$(block)/pnr/finish.gds)) $(KIT_GDS)

# Layout picture, floorplan check and GDS of a finished level. The slice is
# drawn wider, since its own cells vanish at 1200 pixels across 330 um, and
# once more at 1000 pixels for the README.
define pnr_check_rules
$(call pnr_dir,$(1))/finish.gds: $(call pnr_dir,$(1))/finish.odb flow/common/stream_gds.py $(if $(filter slice,$(1)),$(foreach block,$(BLOCKS),$(BUILD)/$(block)/pnr/finish.gds))
	$(GDS_TOOL) -zz -r flow/common/stream_gds.py -rd tech=$(KIT_LAYER_TECH) -rd top=$(call level_top,$(1)) \
	  -rd def_file=$(call pnr_dir,$(1))/finish.def -rd out_file=$$@ -rd lefs="$(abspath $(call level_lefs,$(1)))" \
	  -rd gds="$(call level_gds,$(1))" -rd black_boxes="fakeram7_.*|fakeregfile_.*" 2>&1 | tee $(call pnr_dir,$(1))/logs/gds.log
	@test -s $$@

gds-$(1): $(call pnr_dir,$(1))/finish.gds

$(call pnr_dir,$(1))/finish.png: $(call pnr_dir,$(1))/finish.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call pnr_dir,$(1))/finish.def PICTURE_PNG=$$@ PICTURE_WIDTH=$(if $(filter slice,$(1)),3600,1200) \
	  PICTURE_LEFS="$(call level_lefs,$(1))" $(PICTURE_TOOL) -gui -no_init scripts/layout_picture.tcl

picture-$(1): $(call pnr_dir,$(1))/finish.png $(if $(filter slice,$(1)),$(call pnr_dir,$(1))/finish_small.png)

floorplan-check-$(1): $(call pnr_dir,$(1))/finish.odb
	PNR_REVISION=$(SLICE_REVISION) CHECK_LEVEL=$(1) CHECK_DEF=$(call pnr_dir,$(1))/finish.def CHECK_CHAINS=$(call pnr_dir,$(1))/reports/scan_chains.txt \
	  CHECK_LEFS="$(call level_lefs,$(1))" $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl

.PHONY: gds-$(1) picture-$(1) floorplan-check-$(1)
endef

$(call pnr_dir,slice)/finish_small.png: $(call pnr_dir,slice)/finish.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call pnr_dir,slice)/finish.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	  PICTURE_LEFS="$(call level_lefs,slice)" $(PICTURE_TOOL) -gui -no_init scripts/layout_picture.tcl

$(foreach level,$(LEVELS),$(eval $(call pnr_check_rules,$(level))))

# The check must fail on a broken lane floorplan
FLOORPLAN_BAD_CASE := tests/cases/floorplan/lane_broken.def

floorplan-check-bad:
	@if CHECK_LEVEL=lane CHECK_DEF=$(FLOORPLAN_BAD_CASE) CHECK_LEFS="$(call level_lefs,lane)" \
	  $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl; then \
	  echo "floorplan-check-bad: the broken floorplan passed"; exit 1; \
	else \
	  echo "floorplan-check-bad: the broken floorplan failed, as it must"; \
	fi

# What CI runs: the finished lane and the broken case
floorplan-check: floorplan-check-lane floorplan-check-bad

place: $(addprefix place-,$(LEVELS))

finish: $(addprefix finish-,$(LEVELS))

gds: $(addprefix gds-,$(LEVELS))

# Placed results for the equivalence and early checks
PLACED_NETLIST_lane := $(call pnr_dir,lane)/place.v
$(foreach level,$(LEVELS),$(eval EARLY_INPUT_$(level) := $(wildcard $(call pnr_dir,$(level))/place.def)))

.PHONY: floorplan-check floorplan-check-bad place finish gds
