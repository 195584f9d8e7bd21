# Physical flow stages, included by the Makefile

# Runner and threads of every stage
PNR_RUNNER ?= laypnr
PNR_THREADS ?= 4
PNR_STAGE_RUN = $(PNR_RUNNER) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_STAGES := floorplan pdn scan place
PNR_VIEWS := lef ss ff
export FLOW_HOME ?= /opt/orfs/flow

# Open tool for pictures and the floorplan check
PICTURE_TOOL ?= openroad
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
level_lefs = $(KIT_LEFS) $(if $(filter lane,$(1)),$(KIT_LEF)/fakeram7_256x32.lef) \
  $(if $(filter exchange,$(1)),$(KIT_LEF)/fakeregfile_128x64.lef) \
  $(if $(filter slice,$(1)),$(foreach block,$(BLOCKS),$(BUILD)/$(block)/pnr/abstract/$(block).lef))

pnr_dir = $(BUILD)/$(1)/pnr
PNR_PREVIOUS_pdn := floorplan
PNR_PREVIOUS_scan := pdn
PNR_PREVIOUS_place := scan
abstract_files = $(foreach block,$(BLOCKS),$(BUILD)/$(block)/pnr/abstract/$(block).lef $(foreach corner,ss tt ff,$(BUILD)/$(block)/pnr/abstract/$(block)_$(corner).lib))

# Environment of a stage run
pnr_env = PNR_LEVEL=$(1) PNR_OUT=$(call pnr_dir,$(1)) PNR_NETLIST=$(BUILD)/$(1)/synth/synth.v \
  PNR_SDC=constraints/$(1).func.sdc PNR_THREADS=$(PNR_THREADS)

# One stage of one level: $(1) level, $(2) stage, $(3) previous stage or empty
define pnr_stage_rules
$(call pnr_dir,$(1))/$(2).sha: FORCE $(if $(3),$(call pnr_dir,$(1))/$(3).odb,$(BUILD)/$(1)/synth/synth.v) $(if $(filter slice,$(1)),$(abstract_files))
	$$(call stamp,$$@,$(if $(3),$(call pnr_dir,$(1))/$(3).odb,$(BUILD)/$(1)/synth/synth.v) $$(wildcard constraints/*.sdc) $$(wildcard flow/common/*.tcl) flow/$(1)/settings.tcl flow/$(1)/$(2).tcl $(if $(filter slice,$(1)),$(abstract_files)),$$(PNR_STAGE_RUN))

$(call pnr_dir,$(1))/$(2).odb: $(call pnr_dir,$(1))/$(2).sha
	@echo "pnr: $(1) $(2)"
	@mkdir -p $(call pnr_dir,$(1))/logs
	$(call pnr_env,$(1)) PNR_STAGE=$(2) $$(PNR_STAGE_RUN) flow/common/run_stage.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/$(2).log
	@test -s $$@

$(2)-$(1): $(call pnr_dir,$(1))/$(2).odb
.PHONY: $(2)-$(1)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage_rules,$(level),$(stage),$(PNR_PREVIOUS_$(stage))))))

# Abstract views of a placed partition, each in a session of its own
define pnr_abstract_rules
$(BUILD)/$(1)/pnr/abstract/$(1).lef $(BUILD)/$(1)/pnr/abstract/$(1)_ss.lib $(BUILD)/$(1)/pnr/abstract/$(1)_tt.lib $(BUILD)/$(1)/pnr/abstract/$(1)_ff.lib &: $(call pnr_dir,$(1))/place.odb flow/common/abstract.tcl
	@echo "pnr: $(1) abstract"
	@mkdir -p $(call pnr_dir,$(1))/logs
	$(call pnr_env,$(1)) PNR_VIEW=lef PNR_CORNERS=ss $$(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/abstract_lef.log
	$(call pnr_env,$(1)) PNR_VIEW=ss PNR_CORNERS=ss $$(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/abstract_ss.log
	$(call pnr_env,$(1)) PNR_VIEW=tt PNR_CORNERS=tt $$(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/abstract_tt.log
	$(call pnr_env,$(1)) PNR_VIEW=ff PNR_CORNERS=ff $$(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(call pnr_dir,$(1))/logs/abstract_ff.log

abstract-$(1): $(BUILD)/$(1)/pnr/abstract/$(1).lef
.PHONY: abstract-$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call pnr_abstract_rules,$(block))))

# Layout picture and floorplan check of a placed level. The slice is drawn
# wider, since its own cells vanish at 1200 pixels across 366 um.
define pnr_check_rules
$(call pnr_dir,$(1))/place.png: $(call pnr_dir,$(1))/place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call pnr_dir,$(1))/place.def PICTURE_PNG=$$@ PICTURE_WIDTH=$(if $(filter slice,$(1)),3600,1200) \
	  PICTURE_LEFS="$(call level_lefs,$(1))" $(PICTURE_TOOL) -gui -no_init scripts/layout_picture.tcl

picture-$(1): $(call pnr_dir,$(1))/place.png

floorplan-check-$(1): $(call pnr_dir,$(1))/place.odb
	CHECK_LEVEL=$(1) CHECK_DEF=$(call pnr_dir,$(1))/place.def CHECK_CHAINS=$(call pnr_dir,$(1))/reports/scan_chains.txt \
	  CHECK_LEFS="$(call level_lefs,$(1))" $(PICTURE_TOOL) -no_init -exit scripts/check_floorplan.tcl

.PHONY: picture-$(1) floorplan-check-$(1)
endef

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

# What CI runs: the placed lane and the broken case
floorplan-check: floorplan-check-lane floorplan-check-bad

place: $(addprefix place-,$(LEVELS))

# Placed results for the equivalence and early checks
PLACED_NETLIST_lane := $(call pnr_dir,lane)/place.v
$(foreach level,$(LEVELS),$(eval EARLY_INPUT_$(level) := $(wildcard $(call pnr_dir,$(level))/place.def)))

.PHONY: floorplan-check floorplan-check-bad place
