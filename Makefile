# Bridport-DRB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= drb_subch
FLOW_ROOT ?= build/flow
BUILD := $(FLOW_ROOT)/$(LEVEL)

# Hardened partitions of each level
# A level reads its partitions' abstracts, a LEF and one Liberty view per corner, written from
# the database of the stage that the partition's settings name in abstract_stage (placement where
# they name none) under its views constraints (both modes), or its functional ones where it has
# none. Its RTL files leave the partitions' own top files out.
PARTITIONS_drb_top := drb_subch
PARTITIONS := $(PARTITIONS_$(LEVEL))
ABSTRACTS := $(foreach partition,$(PARTITIONS),$(FLOW_ROOT)/$(partition)/abstract/$(partition))
ABSTRACT_FROM = $(or $(shell awk '$$1 == "set" && $$2 == "abstract_stage" { print $$3 }' flow/$(LEVEL).tcl),place)
VIEWS_SDC = $(or $(wildcard sdc/$(LEVEL)_views.sdc),$(SDC))

RTL_FILES ?= $(filter-out $(PARTITIONS:%=rtl/%.sv),$(sort $(wildcard rtl/*.sv)))
override RTL_FILES := $(strip $(RTL_FILES))
SDC ?= sdc/$(LEVEL)_func.sdc
SDC_FILES = $(SDC) $(filter-out $(SDC),$(wildcard sdc/$(LEVEL)_*.sdc))
SETTINGS := flow/$(LEVEL).tcl

include tools/tools.mk

.PHONY: synth floorplan pdn scan place abstract partitions check-floorplan check-floorplan-case clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
abstract: $(BUILD)/abstract/$(LEVEL).lef

# Modes of the stages after placement, the functional one first
MODES = func $(SDC) $(if $(wildcard sdc/$(LEVEL)_shift.sdc),shift sdc/$(LEVEL)_shift.sdc)

.PHONY: cts route eco finish

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds

# Content keys
# Each stage runs again only when its key changes. A key holds the hashes of the stage's files,
# of the sections of the level's settings that the stage reads, and of the tool versions, and
# it is rewritten only when that content differs, so file dates alone start nothing.
settings_sections = awk 'BEGIN { RS = "" } $$0 ~ /^\# ($(subst $(space),|,$(1)))[^\n]*\n/' $(SETTINGS)
space := $(subst ,, )

define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(call settings_sections,$(2)) | sha256sum; printf '%s\n' "$(TOOL_VERSIONS)" $(3); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(BUILD)/synth.key: $(ABSTRACTS:%=%_SS.lib) FORCE
	@test -f $(SETTINGS) || { echo "no settings for level $(LEVEL)"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	@test -f $(SDC) || { echo "no constraints $(SDC)"; exit 1; }
	$(call content_key,$(SYNTH_SCRIPT) flow/platform.tcl $(RTL_FILES) $(SDC_FILES) $(ABSTRACTS:%=%_SS.lib),Design,$(THREADS))

$(BUILD)/floorplan.key: $(BUILD)/synth.v $(ABSTRACTS:%=%.lef) FORCE
	$(call content_key,flow/floorplan.tcl flow/macros.tcl flow/platform.tcl $< $(ABSTRACTS:%=%.lef),Design Floorplan Bands Macros Pins Power,)

$(BUILD)/pdn.key: $(BUILD)/floorplan.odb FORCE
	$(call content_key,flow/pdn.tcl flow/platform.tcl $<,Design Macros Power,)

$(BUILD)/scan.key: $(BUILD)/pdn.odb FORCE
	$(call content_key,flow/scan_swap.tcl flow/platform.tcl $<,Scan,)

$(BUILD)/place.key: $(BUILD)/scan.odb $(ABSTRACTS:%=%_SS.lib) FORCE
	$(call content_key,flow/place.tcl flow/scan_stitch.tcl flow/platform.tcl $< $(SDC_FILES) $(ABSTRACTS:%=%_SS.lib),Design Macros Routing Scan Placement,$(THREADS) $(PLACE_SEED))

$(BUILD)/cts.key: $(BUILD)/place.odb $(ABSTRACTS:%=%_SS.lib) $(ABSTRACTS:%=%_FF.lib) FORCE
	$(call content_key,flow/cts.tcl flow/scenes.tcl flow/platform.tcl $(PNR_OPTIONS) $< $(SDC_FILES) $(ABSTRACTS:%=%_SS.lib) $(ABSTRACTS:%=%_FF.lib),Design Macros Routing Clocks Ports Repair,$(THREADS))

$(BUILD)/route.key: $(BUILD)/cts.odb FORCE
	$(call content_key,flow/route.tcl flow/scenes.tcl flow/platform.tcl $< $(SDC_FILES),Design Macros Routing Clocks Repair Router,$(THREADS))

$(BUILD)/eco.key: $(BUILD)/route.odb FORCE
	$(call content_key,flow/eco.tcl flow/scenes.tcl flow/platform.tcl $< $(SDC_FILES),Design Macros Routing Repair Router ECO,$(THREADS))

$(BUILD)/finish.key: $(BUILD)/eco.odb FORCE
	$(call content_key,flow/finish.tcl flow/scenes.tcl flow/merge_gds.py flow/platform.tcl $< $(SDC_FILES),Design Macros Finishing,)

$(BUILD)/abstract.key: $(BUILD)/$(ABSTRACT_FROM).odb FORCE
	$(call content_key,flow/abstract.tcl flow/platform.tcl $< $(SDC_FILES),Design,)

# Stages
$(BUILD)/synth.v: $(BUILD)/synth.key
	$(run_synth)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(call run_stage,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	$(call run_stage,pdn)

$(BUILD)/scan.odb: $(BUILD)/scan.key
	$(call run_stage,scan_swap)

$(BUILD)/place.odb: $(BUILD)/place.key
	$(call run_stage,place)

$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(call run_stage,cts,FLOW_MODES="$(MODES)")

$(BUILD)/route.odb: $(BUILD)/route.key
	$(call run_stage,route,FLOW_MODES="$(MODES)")

$(BUILD)/eco.odb: $(BUILD)/eco.key
	$(call run_stage,eco,FLOW_MODES="$(MODES)")

# Fill, write the final views and merge the GDS
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef $(BUILD)/final.gds &: $(BUILD)/finish.key
	$(call run_stage,finish,FLOW_MODES="$(MODES)")
	$(call run_merge,$(BUILD)/final.def,$(BUILD)/final_merge.txt,$(BUILD)/final.gds)

# Write the abstract, one corner a session
$(BUILD)/abstract/$(LEVEL).lef $(BUILD)/abstract/$(LEVEL)_SS.lib $(BUILD)/abstract/$(LEVEL)_TT.lib $(BUILD)/abstract/$(LEVEL)_FF.lib &: $(BUILD)/abstract.key
	$(call run_stage,abstract,FLOW_CORNER=SS FLOW_SDC=$(VIEWS_SDC) FLOW_FROM=$(BUILD)/$(ABSTRACT_FROM).odb,abstract_SS)
	$(call run_stage,abstract,FLOW_CORNER=TT FLOW_SDC=$(VIEWS_SDC) FLOW_FROM=$(BUILD)/$(ABSTRACT_FROM).odb,abstract_TT)
	$(call run_stage,abstract,FLOW_CORNER=FF FLOW_SDC=$(VIEWS_SDC) FLOW_FROM=$(BUILD)/$(ABSTRACT_FROM).odb,abstract_FF)

# Bring the partitions' abstracts up to date
# Each partition is built through its abstract by make at its own level, so the files below are
# remade whenever that build changes them.
partitions:
	@$(foreach partition,$(PARTITIONS),$(MAKE) --no-print-directory abstract LEVEL=$(partition) &&) true

$(foreach abstract,$(ABSTRACTS),$(abstract).lef $(abstract)_SS.lib $(abstract)_TT.lib $(abstract)_FF.lib): partitions

# Floorplan and scan check
# The check reads the DEF that placement starts from for the floorplan's utilization, and the
# placed DEF for everything else.
check-floorplan: $(BUILD)/place.odb
	$(call run_check,scripts/check_floorplan.tcl,$(LEVEL) $(BUILD)/scan.def $(BUILD)/place.def)

# Show the check failing on a generated bad layout
FLOORPLAN_CASE_drb_top := tests/cases/floorplan_bad_top.tcl
FLOORPLAN_CASE := $(or $(FLOORPLAN_CASE_$(LEVEL)),tests/cases/floorplan_bad.tcl)

check-floorplan-case: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/case
	$(call run_check,$(FLOORPLAN_CASE),$(BUILD)/scan.def $(BUILD)/place.def $(BUILD)/scan_chains.txt $(BUILD)/case/floorplan.def $(BUILD)/case/place.def $(BUILD)/case/settings.tcl)
	@if $(call run_check,scripts/check_floorplan.tcl,$(LEVEL) $(BUILD)/case/floorplan.def $(BUILD)/case/place.def $(BUILD)/case/settings.tcl); then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else \
	  echo "check_floorplan failed the bad layout, as it must"; \
	fi

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Placement gate
# Every mode's constraints must match what they name and leave no endpoint unconstrained, macros
# must be legal and every supply pin connected.
.PHONY: check-place check-place-case

check-place: $(BUILD)/place.odb
	$(call run_stage,check_place,FLOW_CHECK_SDC=sdc/$(LEVEL)_func.sdc,check_place_func)
	$(call run_stage,check_place,FLOW_CHECK_SDC=sdc/$(LEVEL)_shift.sdc,check_place_shift)

# Show the gate failing on bad constraints, an unclocked domain, a cut supply and stacked macros
check-place-case: $(BUILD)/place.odb
	@if $(FLOW_ENV) FLOW_CHECK_SDC=sdc/$(LEVEL)_func.sdc FLOW_CHECK_EXTRA_SDC=tests/cases/check_place_bad.tcl \
	    $(PNR_CMD) -log $(BUILD)/check_place_case.log flow/check_place.tcl > /dev/null 2>&1; then \
	  echo "check_place passed a bad layout"; exit 1; \
	else \
	  grep "^check_place: FAIL" $(BUILD)/check_place_case.log; \
	  echo "check_place failed the bad layout, as it must"; \
	fi

# Equivalence
# The placed, scan-stitched netlist is proved equal to the RTL in functional mode.
.PHONY: lec lec-case

lec: $(BUILD)/$(LEC_STAGE).odb
	$(LEC_RUN) $(BUILD)/lec

# Show the proof failing on a netlist with one gate swapped
lec-case: $(BUILD)/$(LEC_STAGE).odb
	$(LEC_RUN) --bad-gate $(BUILD)/lec_case

# Verification
# The sign-off command runs the testbench, coverage and mutants itself; these targets only start it.
SIGNOFF_LEVELS := drb_subch drb_top

.PHONY: model bench bench-poppy units ci signoff-function signoff-early

model:
	model/run_models.sh

bench:
	tb/run_bench.sh

bench-poppy:
	tb/run_bench.sh --poppy

units:
	tests/unit/run_drb_subch.sh 1
	tests/unit/run_drb_column.sh
	tests/unit/run_drb_top_units.sh

signoff-function:
	@$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml --only lock,design,bench --out build/ci/$(level)_function &&) true

signoff-early:
	$(MAKE) --no-print-directory place LEVEL=drb_subch
	$(MAKE) --no-print-directory place LEVEL=drb_top
	signoff run signoff/drb_subch.toml --early build/flow/drb_subch/place.def --out build/ci/drb_subch_early
	signoff run signoff/drb_top.toml --early build/flow/drb_top/place.def --out build/ci/drb_top_early

# Continuous integration
# The testbench and its checks at both levels, the partition through global placement with its
# gates and its equivalence proof, and the early sign-off of both levels.
ci:
	signoff lock
	$(MAKE) --no-print-directory signoff-function
	$(MAKE) --no-print-directory place check-place check-place-case check-floorplan check-floorplan-case lec lec-case LEVEL=drb_subch
	$(MAKE) --no-print-directory signoff-early
	@echo "CI: all steps passed"
