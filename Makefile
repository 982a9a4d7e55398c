# Bridport-DRB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= drb_subch
BUILD := build/flow/$(LEVEL)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
override RTL_FILES := $(strip $(RTL_FILES))
SDC ?= sdc/$(LEVEL)_func.sdc
SETTINGS := flow/$(LEVEL).tcl

include tools/tools.mk

.PHONY: synth floorplan pdn scan place check-floorplan check-floorplan-case clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb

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

$(BUILD)/synth.key: FORCE
	@test -f $(SETTINGS) || { echo "no settings for level $(LEVEL)"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	@test -f $(SDC) || { echo "no constraints $(SDC)"; exit 1; }
	$(call content_key,$(SYNTH_SCRIPT) flow/platform.tcl $(RTL_FILES) $(SDC),Design,$(THREADS))

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call content_key,flow/floorplan.tcl flow/platform.tcl $<,Design Floorplan Pins Power,)

$(BUILD)/pdn.key: $(BUILD)/floorplan.odb FORCE
	$(call content_key,flow/pdn.tcl flow/platform.tcl $<,Power,)

$(BUILD)/scan.key: $(BUILD)/pdn.odb FORCE
	$(call content_key,flow/scan_swap.tcl flow/platform.tcl $<,Scan,)

$(BUILD)/place.key: $(BUILD)/scan.odb FORCE
	$(call content_key,flow/place.tcl flow/scan_stitch.tcl flow/platform.tcl $< $(SDC),Design Routing Scan Placement,$(THREADS) $(PLACE_SEED))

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

# Floorplan and scan check
# The check reads the DEF that placement starts from for the floorplan's utilization, and the
# placed DEF for everything else.
check-floorplan: $(BUILD)/place.odb
	$(call run_check,scripts/check_floorplan.tcl,$(LEVEL) $(BUILD)/scan.def $(BUILD)/place.def)

# Show the check failing on a generated bad layout
check-floorplan-case: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/case
	$(call run_check,tests/cases/floorplan_bad.tcl,$(BUILD)/scan.def $(BUILD)/place.def $(BUILD)/scan_chains.txt $(BUILD)/case/floorplan.def $(BUILD)/case/place.def $(BUILD)/case/settings.tcl)
	@if $(call run_check,scripts/check_floorplan.tcl,$(LEVEL) $(BUILD)/case/floorplan.def $(BUILD)/case/place.def $(BUILD)/case/settings.tcl); then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else \
	  echo "check_floorplan failed the bad layout, as it must"; \
	fi

clean-flow:
	rm -rf $(BUILD)

FORCE:
