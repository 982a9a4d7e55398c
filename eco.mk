# Release 1.1: functional ECO of the released top
#
# Release 1.0's layouts are built by the flow as they were released (make release-1.0). The ECO
# applies eco/late_tag.patch to a copy of the RTL and testbench, synthesizes the new RTL, lists
# the registers that differ from the released netlist, copies their fan-in cones into the
# released top and routes, repairs and fills around them. The partition is not touched.
# Every step is keyed on the content of its inputs, as the flow's stages are.

RELEASE_ROOT := build/flow
ECO_ROOT := build/eco
ECO_SOURCE := $(ECO_ROOT)/source
ECO_BUILD := $(ECO_ROOT)/drb_top
ECO_PATCH := eco/late_tag.patch
RELEASED := $(RELEASE_ROOT)/drb_top
ECO_ABSTRACT := $(RELEASE_ROOT)/drb_subch/abstract/drb_subch
ECO_SETTINGS := flow/drb_top.tcl
ECO_SDC_FILES := sdc/drb_top_func.sdc sdc/drb_top_shift.sdc sdc/drb_top_views.sdc
ECO_MODES := func sdc/drb_top_func.sdc shift sdc/drb_top_shift.sdc
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(filter-out rtl/drb_subch.sv,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("designs/drb_top.json"))["files"]))')))
ECO_ENV = FLOW_LEVEL=drb_top FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=sdc/drb_top_func.sdc FLOW_THREADS=$(THREADS) \
  FLOW_SEED=$(PLACE_SEED) FLOW_ABSTRACTS=$(ECO_ABSTRACT) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS)

# The rules stand only where the flow's own rules do not name the ECO's folder, which they do when
# the checks run with FLOW_ROOT set to it.
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: release-1.0 release-1.1 eco-source eco-synth

# Build both levels of release 1.0 to GDS
release-1.0:
	$(MAKE) --no-print-directory finish LEVEL=drb_subch
	$(MAKE) --no-print-directory finish LEVEL=drb_top

eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_BUILD)/synth.v
release-1.1: $(ECO_BUILD)/final.gds

# eco_key: write key $@ from the files $(1), the settings sections $(2) and the words $(3)
# A key with no sections reads none of the settings file, so that a stage's settings rerun only it.
define eco_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  build/|  |'; \
	  $(if $(strip $(2)),awk 'BEGIN { RS = "" } $$0 ~ /^# ($(subst $(space),|,$(strip $(2))))[^\n]*\n/' $(ECO_SETTINGS) | sha256sum;) \
	  printf '%s\n' "$(TOOL_VERSIONS)" $(3); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Copy the RTL and testbench and apply the change
# The copy holds rtl/, tb/ and designs/ as they are frozen, with the patch applied, and the
# partition's build is linked beside the ECO's, so that the checks find both levels under one root.
$(ECO_SOURCE).key: FORCE
	$(call eco_key,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv designs/*.json)),,)

$(ECO_SOURCE)/applied: $(ECO_SOURCE).key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb designs $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	ln -sfn ../flow/drb_subch $(ECO_ROOT)/drb_subch
	cp $< $@

# Synthesize the new RTL as the released top was synthesized
$(ECO_BUILD)/synth.key: $(ECO_SOURCE)/applied FORCE
	$(call eco_key,$(SYNTH_SCRIPT) flow/platform.tcl $(ECO_RTL) $(ECO_SDC_FILES) $(ECO_ABSTRACT)_SS.lib,Design,$(THREADS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.key
	$(ECO_ENV) FLOW_RTL="$(ECO_RTL)" $(SYNTH_CMD) 2>&1 | tee $(ECO_BUILD)/synth.log

# List the registers that differ from the released netlist
$(ECO_BUILD)/changed.key: $(ECO_BUILD)/synth.v FORCE
	$(call eco_key,$(RELEASED)/synth.v $(ECO_BUILD)/synth.v $(ECO_DIFF_FILES) $(ECO_ABSTRACT)_SS.lib,,)

$(ECO_BUILD)/changed.txt: $(ECO_BUILD)/changed.key
	$(ECO_DIFF) drb_top $(RELEASED)/synth.v $(ECO_BUILD)/synth.v $(ECO_BUILD)/diff $@

# Write the cones to copy
ECO_LEFS = $(shell tclsh <<< 'source flow/platform.tcl; source flow/drb_top.tcl; \
  puts [concat $$cell_lefs [lmap macro $$macro_masters {string cat $$platform_dir/lef/ $$macro .lef}]]') $(ECO_ABSTRACT).lef

$(ECO_BUILD)/eco_patch.key: $(ECO_BUILD)/changed.txt FORCE
	$(call eco_key,scripts/eco_cones.py $(ECO_BUILD)/synth.v $(ECO_BUILD)/changed.txt $(ECO_ABSTRACT).lef,,)

$(ECO_BUILD)/eco_patch.tcl: $(ECO_BUILD)/eco_patch.key
	python3 scripts/eco_cones.py $(ECO_BUILD)/synth.v $(ECO_BUILD)/changed.txt $@ $(ECO_BUILD)/eco_cones.rpt $(ECO_LEFS)

# Patch, place, repair, route and fill on the released layout
$(ECO_BUILD)/eco.key: $(ECO_BUILD)/eco_patch.tcl FORCE
	$(call eco_key,flow/functional_eco.tcl flow/scenes.tcl flow/platform.tcl $(ECO_BUILD)/eco_patch.tcl \
	  $(RELEASED)/final.odb $(RELEASED)/scan_chains.txt $(ECO_SDC_FILES) $(ECO_ABSTRACT)_SS.lib $(ECO_ABSTRACT)_FF.lib, \
	  Design Macros Routing Repair Router ECO Functional Finishing,$(THREADS))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.key
	$(ECO_ENV) FLOW_START=$(RELEASED) FLOW_MODES="$(ECO_MODES)" $(PNR_CMD) -log $(ECO_BUILD)/functional_eco.log \
	  flow/functional_eco.tcl

# Write the final views and merge the GDS, as the flow's finishing stage does
$(ECO_BUILD)/finish.key: $(ECO_BUILD)/eco.odb FORCE
	$(call eco_key,flow/finish.tcl flow/scenes.tcl flow/merge_gds.py flow/platform.tcl $(ECO_BUILD)/eco.odb \
	  $(ECO_SDC_FILES) $(RELEASE_ROOT)/drb_subch/final.gds,Design Macros Finishing,)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.gds &: $(ECO_BUILD)/finish.key
	$(ECO_ENV) FLOW_MODES="$(ECO_MODES)" $(PNR_CMD) -log $(ECO_BUILD)/finish.log flow/finish.tcl
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(ECO_BUILD)/final.def -rd inputs=$(ECO_BUILD)/final_merge.txt \
	  -rd gds_file=$(ECO_BUILD)/final.gds -r flow/merge_gds.py 2>&1 | tee $(ECO_BUILD)/merge.log

# Write the top's abstract from the ECO's final layout, one corner a session
$(ECO_BUILD)/abstract.key: $(ECO_BUILD)/final.odb FORCE
	$(call eco_key,flow/abstract.tcl flow/platform.tcl $(ECO_BUILD)/final.odb $(ECO_SDC_FILES),Design,)

$(ECO_BUILD)/abstract/drb_top.lef $(ECO_BUILD)/abstract/drb_top_SS.lib $(ECO_BUILD)/abstract/drb_top_TT.lib \
  $(ECO_BUILD)/abstract/drb_top_FF.lib &: $(ECO_BUILD)/abstract.key
	$(foreach corner,SS TT FF,$(ECO_ENV) FLOW_CORNER=$(corner) FLOW_SDC=sdc/drb_top_views.sdc FLOW_FROM=$(ECO_BUILD)/final.odb \
	  $(PNR_CMD) -log $(ECO_BUILD)/abstract_$(corner).log flow/abstract.tcl &&) true

.PHONY: eco-abstract eco-picture check-floorplan-eco
eco-abstract: $(ECO_BUILD)/abstract/drb_top.lef

# Check the ECO's layout against the floorplan and scan targets
# The floorplan is the release's, which the ECO keeps. The routed and filled layout stands for the
# placed one, so the check's utilization line counts the fill cells too.
check-floorplan-eco:
	@test -f $(ECO_BUILD)/final.def || { echo "no layout $(ECO_BUILD)/final.def, run make release-1.1 first"; exit 1; }
	$(ECO_ENV) FLOW_ARGS="drb_top $(RELEASED)/scan.def $(ECO_BUILD)/final.def" $(OPENROAD_CMD) scripts/check_floorplan.tcl

# Draw the ECO's top with the cells that it added as a group of their own
eco-picture:
	@test -f $(ECO_BUILD)/final.def || { echo "no layout $(ECO_BUILD)/final.def, run make release-1.1 first"; exit 1; }
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final_merge.txt \
	  doc/images/drb_top_release_1_1.png --width 1600 --changes $(ECO_BUILD)/eco_changes.txt

endif
