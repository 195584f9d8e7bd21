# Metal ECO of release 1.2, included by the Makefile
#
# Release 1.1's RTL, bench and scripts stay as they are, so that make
# rebuilds its layouts. The change is a patch that make applies to a copy of
# the sources, and a script that patches the rebuilt routed lane in its
# spare cells.

ECO_PATCH := eco/apriori_minus16.patch
ECO_SOURCES := $(BUILD)/eco/src
ECO_LANE := $(BUILD)/lane-eco/pnr
ECO_SYNTH := $(BUILD)/lane-eco/synth
ECO_START_DEF := $(call pnr_dir,lane)/finish.def
eco_files = $(addprefix $(ECO_SOURCES)/,$(call rtl_files,$(1)))

# Patched copy of the RTL, model and bench
$(ECO_SOURCES)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/macros/*.sv)),patch -p1)

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/inputs.sha
	@echo "eco: sources patched with $(ECO_PATCH)"
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb $(ECO_SOURCES)/
	patch -s -d $(ECO_SOURCES) -p1 < $(ECO_PATCH)
	@touch $@

eco-sources: $(ECO_SOURCES)/patched

# Synthesis of the patched lane, which equivalence compares with the ECO
$(ECO_SYNTH)/inputs.sha: FORCE $(ECO_SOURCES)/patched
	$(call stamp,$@,tools/synth.tcl $(call eco_files,lane),$(SYNTH_RUN))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha
	@echo "synthesis of the patched lane"
	@mkdir -p $(ECO_SYNTH)
	$(SYNTH_RUN) lane $(ECO_SYNTH) $(call eco_files,lane) 2>&1 | tee $(ECO_SYNTH)/synth.log
	@test -s $@

synth-lane-eco: $(ECO_SYNTH)/synth.v

# The ECO on the routed lane of release 1.1
$(ECO_LANE)/inputs.sha: FORCE $(call pnr_dir,lane)/finish.odb
	$(call stamp,$@,$(ECO_START_DEF) eco/lane.tcl constraints/lane.func.sdc $(filter-out flow/common/abstract.tcl,$(wildcard flow/common/*.tcl)) flow/lane/settings.tcl,$(PNR_STAGE_RUN))

$(ECO_LANE)/finish.odb: $(ECO_LANE)/inputs.sha
	@echo "eco: lane"
	@mkdir -p $(ECO_LANE)/logs
	PNR_LEVEL=lane PNR_OUT=$(ECO_LANE) PNR_SDC=constraints/lane.func.sdc PNR_THREADS=$(PNR_THREADS) \
	  ECO_START_DEF=$(ECO_START_DEF) $(PNR_STAGE_RUN) eco/lane.tcl 2>&1 | tee $(ECO_LANE)/logs/eco.log
	@test -s $@

$(ECO_LANE)/finish.def $(ECO_LANE)/finish.v: $(ECO_LANE)/finish.odb
	@test -s $@

# GDS and views of the patched lane, as for any level
$(ECO_LANE)/finish.gds: $(ECO_LANE)/finish.def flow/common/stream_gds.py
	$(GDS_TOOL) -zz -r flow/common/stream_gds.py -rd tech=$(KIT_LAYER_TECH) -rd top=dmp_lane \
	  -rd def_file=$(ECO_LANE)/finish.def -rd out_file=$@ -rd lefs="$(abspath $(call level_lefs,lane))" \
	  -rd gds="$(call level_gds,lane)" -rd black_boxes="fakeram7_.*|fakeregfile_.*" 2>&1 | tee $(ECO_LANE)/logs/gds.log
	@test -s $@

ECO_LANE_VIEWS := $(subst $(call pnr_dir,lane),$(ECO_LANE),$(call abstract_views,lane))

$(ECO_LANE_VIEWS) &: $(ECO_LANE)/finish.odb flow/common/abstract.tcl flow/common/split_supply_pins.py flow/lane/settings.tcl $(wildcard constraints/*.sdc)
	@echo "eco: lane abstract"
	for view in lef ss tt ff; do \
	  corners=$$view; [ $$view != lef ] || corners=ss; \
	  PNR_LEVEL=lane PNR_OUT=$(ECO_LANE) PNR_SDC=constraints/lane.func.sdc PNR_THREADS=$(PNR_THREADS) PNR_VIEW=$$view PNR_CORNERS=$$corners \
	    $(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(ECO_LANE)/logs/abstract_$$view.log || exit 1; \
	done
	for mode in func shift; do \
	  PNR_LEVEL=lane PNR_OUT=$(ECO_LANE) PNR_SDC=constraints/lane.func.sdc PNR_THREADS=$(PNR_THREADS) PNR_VIEW=$$mode PNR_CORNERS="ss tt ff" \
	    PNR_MODE_SDC=constraints/lane.$$mode.sdc $(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(ECO_LANE)/logs/abstract_$$mode.log || exit 1; \
	done
	@for view in $(ECO_LANE_VIEWS); do test -s $$view || { echo "eco: $$view was not written"; exit 1; }; done

eco-lane: $(ECO_LANE)/finish.gds $(ECO_LANE_VIEWS) $(ECO_SYNTH)/synth.v

# The slice of each revision with the patched lane: the top's layout as
# release 1.1 built it, merged with the patched lane's GDS. Its DEF is release
# 1.1's under a comment line that names the release, since sign-off refuses
# a start layout that is the final file itself.
ECO_SLICE = $(BUILD)/slice-$(SLICE_REVISION)-eco

$(ECO_SLICE)/finish.gds: $(call pnr_dir,slice)/finish.odb $(ECO_LANE)/finish.gds $(BUILD)/exchange/pnr/finish.gds $(ECO_LANE_VIEWS) flow/common/stream_gds.py
	@mkdir -p $(ECO_SLICE)
	{ echo "# Slice of release 1.2: the top of release 1.1 with the patched lane"; cat $(call pnr_dir,slice)/finish.def; } > $(ECO_SLICE)/finish.def
	$(GDS_TOOL) -zz -r flow/common/stream_gds.py -rd tech=$(KIT_LAYER_TECH) -rd top=dmp_slice \
	  -rd def_file=$(ECO_SLICE)/finish.def -rd out_file=$@ \
	  -rd lefs="$(abspath $(KIT_LEFS) $(ECO_LANE)/abstract/lane.lef $(BUILD)/exchange/pnr/abstract/exchange.lef)" \
	  -rd gds="$(ECO_LANE)/finish.gds $(BUILD)/exchange/pnr/finish.gds $(KIT_GDS)" \
	  -rd black_boxes="fakeram7_.*|fakeregfile_.*" 2>&1 | tee $(ECO_SLICE)/gds.log
	@test -s $@

eco-slice: $(ECO_SLICE)/finish.gds

# Views of the slice with the patched lane, written by the abstract script
# from a folder whose partitions link to the patched lane and the exchange
ECO_VIEWS := $(BUILD)/eco-views
ECO_SLICE_OUT = $(ECO_VIEWS)/slice-$(SLICE_REVISION)/pnr
ECO_SLICE_VIEWS = $(subst $(call pnr_dir,slice),$(ECO_SLICE_OUT),$(call abstract_views,slice))

$(ECO_VIEWS)/slice-%/pnr/abstract/slice.lef: $(BUILD)/slice-%/pnr/finish.odb $(ECO_LANE_VIEWS) flow/common/abstract.tcl flow/slice/settings.tcl $(wildcard constraints/*.sdc)
	@echo "eco: slice $* views with the patched lane"
	mkdir -p $(ECO_VIEWS)/lane $(ECO_VIEWS)/exchange $(ECO_VIEWS)/slice-$*/pnr/logs
	ln -sfn $(abspath $(ECO_LANE)) $(ECO_VIEWS)/lane/pnr
	ln -sfn $(abspath $(BUILD)/exchange/pnr) $(ECO_VIEWS)/exchange/pnr
	ln -sfn $(abspath $(BUILD)/slice-$*/pnr/finish.odb) $(ECO_VIEWS)/slice-$*/pnr/finish.odb
	for view in lef ss tt ff; do \
	  corners=$$view; [ $$view != lef ] || corners=ss; \
	  PNR_LEVEL=slice PNR_REVISION=$* PNR_OUT=$(ECO_VIEWS)/slice-$*/pnr PNR_SDC=constraints/slice.func.sdc PNR_THREADS=$(PNR_THREADS) \
	    PNR_VIEW=$$view PNR_CORNERS=$$corners $(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 | tee $(ECO_VIEWS)/slice-$*/pnr/logs/abstract_$$view.log || exit 1; \
	done
	for mode in func shift; do \
	  PNR_LEVEL=slice PNR_REVISION=$* PNR_OUT=$(ECO_VIEWS)/slice-$*/pnr PNR_SDC=constraints/slice.func.sdc PNR_THREADS=$(PNR_THREADS) \
	    PNR_VIEW=$$mode PNR_CORNERS="ss tt ff" PNR_MODE_SDC=constraints/slice.$$mode.sdc $(PNR_STAGE_RUN) flow/common/abstract.tcl 2>&1 \
	    | tee $(ECO_VIEWS)/slice-$*/pnr/logs/abstract_$$mode.log || exit 1; \
	done

eco-slice-views: $(ECO_SLICE_OUT)/abstract/slice.lef
	@for view in $(ECO_SLICE_VIEWS); do test -s $$view || { echo "eco: $$view was not written"; exit 1; }; done

# Sign-off of the ECO configurations, on layouts already built
signoff-run-lane-eco:
	signoff run signoff/lane-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-slice-eco:
	signoff run signoff/slice-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D revision=$(SLICE_REVISION)

signoff-lane-eco: eco-sources eco-lane
	$(MAKE) --no-print-directory signoff-run-lane-eco

signoff-slice-eco: eco-sources eco-lane eco-slice
	$(MAKE) --no-print-directory signoff-run-slice-eco

# Run an ECO sign-off only where no run exists of the files as they are now
signoff-current-lane-eco: eco-sources eco-lane
	@if $(PYTHON) scripts/signoff_current.py $(BUILD)/signoff/lane-eco/report.json; then \
	  echo "signoff: the run lane-eco is of the current files"; else $(MAKE) --no-print-directory signoff-run-lane-eco; fi

signoff-current-slice-eco: eco-sources eco-lane eco-slice
	@if $(PYTHON) scripts/signoff_current.py $(BUILD)/signoff/slice-eco-$(SLICE_REVISION)/report.json; then \
	  echo "signoff: the run slice-eco-$(SLICE_REVISION) is of the current files"; else $(MAKE) --no-print-directory signoff-run-slice-eco; fi

# Both revisions' merged GDS hold the same patched lane
ECO_IDENTITY = $(PYTHON) $(CHECK_SCRIPTS)/gds_identity.py check --base $(BUILD)/slice-base-eco/finish.gds \
  --reduced $(BUILD)/slice-reduced-eco/finish.gds --top $(TOP_slice) --partition 'dmp_lane*4=$(ECO_LANE)/finish.gds' \
  --partition 'dmp_exchange*1=$(call pnr_dir,exchange)/finish.gds' --threads $(CHECK_THREADS)

check-identity-eco:
	$(call tool_check,identity,$(ECO_IDENTITY),$(CHECKS_DIR)/identity_eco/check.log)

CHECKS += check-eco-start check-identity-eco
CHECKS_BAD += check-eco-start-bad

# Hand-off of release 1.2: release 1.1's views with the patched lane's, the
# slice's GDS with the patched lane and the slice's views written with it
HANDOFF_ECO := $(BUILD)/handoff-1.2/$(SLICE_REVISION)
handoff_eco_files = $(ECO_LANE)/finish.gds $(ECO_LANE)/finish.v $(ECO_LANE_VIEWS) \
  $(call handoff_files,exchange) $(ECO_SLICE)/finish.gds $(call pnr_dir,slice)/finish.v $(ECO_SLICE_VIEWS)

handoff-eco: $(handoff_eco_files) signoff-current-lane-eco signoff-current-slice-eco
	@rm -rf $(HANDOFF_ECO) && mkdir -p $(HANDOFF_ECO)
	@for file in $(ECO_LANE)/finish.gds $(ECO_LANE)/finish.v $(ECO_LANE_VIEWS); do \
	  name=$$(basename $$file); cp $$file $(HANDOFF_ECO)/$$(echo $$name | sed 's/^finish/dmp_lane/'); \
	done
	@for file in $(call handoff_files,exchange); do \
	  name=$$(basename $$file); cp $$file $(HANDOFF_ECO)/$$(echo $$name | sed 's/^finish/dmp_exchange/'); \
	done
	@for file in $(ECO_SLICE)/finish.gds $(call pnr_dir,slice)/finish.v $(ECO_SLICE_VIEWS); do \
	  name=$$(basename $$file); cp $$file $(HANDOFF_ECO)/$$(echo $$name | sed 's/^finish/dmp_slice/'); \
	done
	$(call handoff_sdc_check,lane,func,$(HANDOFF_ECO))
	$(call handoff_sdc_check,lane,shift,$(HANDOFF_ECO))
	$(call handoff_sdc_check,slice,func,$(HANDOFF_ECO))
	$(call handoff_sdc_check,slice,shift,$(HANDOFF_ECO))
	@mkdir -p $(HANDOFF_ECO)/reports
	@for run in lane-eco exchange slice-eco-$(SLICE_REVISION); do \
	  source=$(BUILD)/signoff/$$run; target=$(HANDOFF_ECO)/reports/$$run; \
	  test -s $$source/report.json || { echo "handoff: no sign-off run $$run"; exit 1; }; \
	  mkdir -p $$target; cp $$source/report.json $$target/; cp $$source/ir/VDD.log $$source/ir/VSS.log $$target/; \
	  for report in $$source/timing/*/*/setup.rpt $$source/timing/*/*/hold.rpt; do \
	    name=$$(echo $${report#$$source/timing/} | tr / _); cp $$report $$target/$$name; \
	  done; \
	done
	@cp runs/runs.csv runs/signoff.csv $(HANDOFF_ECO)/reports/
	@cd $(HANDOFF_ECO) && sha256sum $$(find . -type f ! -name SHA256SUMS | sort) > SHA256SUMS
	@echo "handoff: release 1.2, $$(find $(HANDOFF_ECO) -type f | wc -l) files in $(HANDOFF_ECO), listed with their checksums in SHA256SUMS"

.PHONY: eco-sources synth-lane-eco eco-lane eco-slice eco-slice-views signoff-run-lane-eco signoff-run-slice-eco signoff-lane-eco signoff-slice-eco check-identity-eco handoff-eco

# The ECO starts from release 1.1's layouts: the rebuilt lane, exchange and
# top of each revision must equal that release's hand-off, whose checksums
# eco-start-sums copied from its SHA256SUMS files
ECO_START_SUMS := eco/release-1.1.sha256
ECO_START_FILES = base/dmp_lane.gds=$(call pnr_dir,lane)/finish.gds base/dmp_exchange.gds=$(BUILD)/exchange/pnr/finish.gds \
  base/dmp_slice.gds=$(BUILD)/slice-base/pnr/finish.gds reduced/dmp_slice.gds=$(BUILD)/slice-reduced/pnr/finish.gds
eco_start = $(PYTHON) $(CHECK_SCRIPTS)/start_checksums.py --sums $(ECO_START_SUMS) $(1)

check-eco-start:
	$(call tool_check,start,$(call eco_start,$(ECO_START_FILES)),$(CHECKS_DIR)/eco_start/check.log)

# The check must fail on a copy of the lane's GDS with one byte more
check-eco-start-bad:
	@mkdir -p $(CHECKS_DIR)/eco_start_bad
	cp $(call pnr_dir,lane)/finish.gds $(CHECKS_DIR)/eco_start_bad/lane.gds
	printf '\0' >> $(CHECKS_DIR)/eco_start_bad/lane.gds
	$(call expect_failure,$@,$(call eco_start,base/dmp_lane.gds=$(CHECKS_DIR)/eco_start_bad/lane.gds),$(CHECKS_DIR)/eco_start_bad/check.log,start: FAIL .* is [0-9a-f]+. the release.s base/dmp_lane.gds)

# Copy the checksums of a release's hand-off, built in HANDOFF_ROOT
HANDOFF_ROOT ?= $(BUILD)/handoff
eco-start-sums:
	{ echo "# Checksums of release 1.1's hand-off, copied by make eco-start-sums from its SHA256SUMS files; do not edit."; \
	  for revision in base reduced; do sed "s|  \./|  $$revision/|" $(HANDOFF_ROOT)/$$revision/SHA256SUMS; done; } > $(ECO_START_SUMS)

.PHONY: check-eco-start check-eco-start-bad eco-start-sums

# Flat timing of a revision with the patched lane, on the ECO runs' netlists and parasitics
check-flat-timing-eco:
	$(MAKE) --no-print-directory check-flat-timing SIGNOFF_NAME_lane=lane-eco SIGNOFF_NAME_slice=slice-eco-$(SLICE_REVISION) \
	  FLAT_DIR=$(CHECKS_DIR)/flat_eco_$(SLICE_REVISION)

.PHONY: check-flat-timing-eco

# Masks that the fix changes: the layers on which the patched lane's GDS
# differs from release 1.1's
KIT_LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

eco-layers: $(ECO_LANE)/finish.gds
	$(PYTHON) scripts/eco_layers.py --before $(call pnr_dir,lane)/finish.gds --after $(ECO_LANE)/finish.gds \
	  --cell dmp_lane --layers $(KIT_LAYER_PROPERTIES) 2>&1 | tee $(ECO_LANE)/layers.txt

.PHONY: eco-layers
