# Release 1.3: metal-only change of release 1.2's top
#
# The start is release 1.2's top as the flow builds it (make release-1.2), with its base layers kept
# exactly: every cell, fill included, stays where it is, and only metal and via layers change. The
# stage applies eco/late_tag.patch and eco/late_tag_repeat.patch to a copy of the RTL and
# testbench, synthesizes the new RTL, lists the registers that differ from release 1.1's netlist,
# maps their cones onto free spare cells and wires them in, and stitches the used spare flops into
# the scan chains. Every spare flop keeps release 1.2's clock wiring. The partition stays release
# 1.2's. Every step is keyed on its inputs' content.

METAL_ROOT := build/metal
METAL_SOURCE := $(METAL_ROOT)/source
METAL_BUILD := $(METAL_ROOT)/drb_top
METAL_PATCHES := eco/late_tag.patch eco/late_tag_repeat.patch
METAL_START := build/spare/drb_top
METAL_SYNTH_START := build/eco/drb_top/synth.v
METAL_ABSTRACT := build/spare/drb_subch/abstract/drb_subch
METAL_SETTINGS := flow/drb_top.tcl
METAL_SDC_FILES := sdc/drb_top_func.sdc sdc/drb_top_shift.sdc sdc/drb_top_views.sdc
METAL_MODES := func sdc/drb_top_func.sdc shift sdc/drb_top_shift.sdc
METAL_RTL = $(addprefix $(METAL_SOURCE)/,$(filter-out rtl/drb_subch.sv,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("designs/drb_top.json"))["files"]))')))
METAL_ENV = FLOW_LEVEL=drb_top FLOW_BUILD=$(METAL_BUILD) FLOW_SDC=sdc/drb_top_func.sdc FLOW_THREADS=$(THREADS) \
  FLOW_SEED=$(PLACE_SEED) FLOW_ABSTRACTS=$(METAL_ABSTRACT) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS)

# The rules stand only where the flow's own rules do not name the stage's folder, which they do
# when the checks run with FLOW_ROOT set to it.
ifeq ($(filter $(METAL_ROOT)/%,$(BUILD)),)

.PHONY: release-1.3 metal-source metal-synth

metal-source: $(METAL_SOURCE)/applied
metal-synth: $(METAL_BUILD)/synth.v
release-1.3: $(METAL_BUILD)/final.gds $(METAL_BUILD)/abstract/drb_top.lef $(METAL_BUILD)/metal_paths.rpt

# metal_key: write key $@ from the files $(1), the settings sections $(2) and the words $(3)
define metal_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  build/|  |'; \
	  $(if $(strip $(2)),awk 'BEGIN { RS = "" } $$0 ~ /^# ($(subst $(space),|,$(strip $(2))))[^\n]*\n/' $(METAL_SETTINGS) | sha256sum;) \
	  printf '%s\n' "$(TOOL_VERSIONS)" $(3); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Copy the RTL and testbench and apply both changes in turn
$(METAL_SOURCE).key: FORCE
	$(call metal_key,$(METAL_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv designs/*.json)),,)

$(METAL_SOURCE)/applied: $(METAL_SOURCE).key
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb designs $(METAL_SOURCE)/
	$(foreach patch,$(METAL_PATCHES),patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(patch) &&) true
	ln -sfn ../spare/drb_subch $(METAL_ROOT)/drb_subch
	cp $< $@

# Synthesize the new RTL as the released top was synthesized
$(METAL_BUILD)/synth.key: $(METAL_SOURCE)/applied $(METAL_ABSTRACT)_SS.lib FORCE
	$(call metal_key,$(SYNTH_SCRIPT) flow/platform.tcl $(METAL_RTL) $(METAL_SDC_FILES) $(METAL_ABSTRACT)_SS.lib,Design,$(THREADS))

$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.key
	$(METAL_ENV) FLOW_RTL="$(METAL_RTL)" $(SYNTH_CMD) 2>&1 | tee $(METAL_BUILD)/synth.log

# List the registers that differ from release 1.1's netlist, which release 1.2 signed off
$(METAL_BUILD)/changed.key: $(METAL_BUILD)/synth.v FORCE
	$(call metal_key,$(METAL_SYNTH_START) $(METAL_BUILD)/synth.v $(METAL_DIFF_FILES) $(METAL_ABSTRACT)_SS.lib,,)

$(METAL_BUILD)/changed.txt: $(METAL_BUILD)/changed.key
	$(METAL_DIFF) drb_top $(METAL_SYNTH_START) $(METAL_BUILD)/synth.v $(METAL_BUILD)/diff $@

# Write the cones of the new and changed registers
METAL_LEFS = $(shell tclsh <<< 'source flow/platform.tcl; source flow/drb_top.tcl; \
  puts [concat $$cell_lefs [lmap macro $$macro_masters {string cat $$platform_dir/lef/ $$macro .lef}]]') $(METAL_ABSTRACT).lef
METAL_LIBRARIES = $(shell tclsh <<< 'source flow/platform.tcl; source flow/drb_top.tcl; puts $$slow_libraries')
METAL_SPARES = $(shell tclsh <<< 'source flow/platform.tcl; source flow/drb_top.tcl; \
  puts [join [lmap {master count} $$spare_group {if {$$master eq "SDFHx1_ASAP7_75t_R"} continue; set master}] ,]')
METAL_CUT_PATTERNS := 1024
METAL_BARRED = $(shell tclsh <<< 'source flow/platform.tcl; source flow/drb_top.tcl; puts $$metal_barred_masters')

$(METAL_BUILD)/cones.key: $(METAL_BUILD)/changed.txt $(METAL_START)/final.def FORCE
	$(call metal_key,scripts/eco_cones.py scripts/metal_cone.py scripts/metal_cuts.py flow/metal_arrivals.tcl $(METAL_BUILD)/synth.v \
	  $(METAL_BUILD)/changed.txt $(METAL_START)/final.v $(METAL_START)/final.def $(METAL_ABSTRACT).lef,Spares Metal,)

# Cut the cones at the nets that the released layout already has
$(METAL_BUILD)/cones.tcl $(METAL_BUILD)/cone_cut.v $(METAL_BUILD)/cone_cuts.txt $(METAL_BUILD)/cone_barred.txt &: \
  $(METAL_BUILD)/cones.key
	python3 scripts/eco_cones.py $(METAL_BUILD)/synth.v $(METAL_BUILD)/changed.txt $(METAL_BUILD)/cones.tcl \
	  $(METAL_BUILD)/eco_cones.rpt $(METAL_LEFS)
	python3 scripts/metal_cone.py $(METAL_BUILD)/cones.tcl $(METAL_BUILD)/cone.v $(METAL_BUILD)/cone_barred.txt \
	  $(subst $(space),$(comma),$(filter-out $(METAL_BARRED),$(subst $(comma),$(space),$(METAL_SPARES)))) $(METAL_LIBRARIES)
	python3 scripts/metal_cuts.py $(METAL_BUILD)/cones.tcl $(METAL_BUILD)/cone.v $(METAL_START)/final.v $(METAL_START)/final.def \
	  $(METAL_BUILD)/cone_cut.v $(METAL_BUILD)/cone_cuts.txt $(METAL_CUT_PATTERNS) $(METAL_LIBRARIES)
	$(METAL_ENV) FLOW_START=$(METAL_START) FLOW_PINS=$(METAL_BUILD)/cone_candidates.txt \
	  FLOW_ARRIVALS=$(METAL_BUILD)/cone_candidate_arrivals.txt $(PNR_CMD) -log $(METAL_BUILD)/metal_candidates.log \
	  flow/metal_arrivals.tcl
	python3 scripts/metal_cuts.py $(METAL_BUILD)/cones.tcl $(METAL_BUILD)/cone.v $(METAL_START)/final.v $(METAL_START)/final.def \
	  $(METAL_BUILD)/cone_cut.v $(METAL_BUILD)/cone_cuts.txt $(METAL_CUT_PATTERNS) \
	  --arrivals $(METAL_BUILD)/cone_candidate_arrivals.txt --wire $(shell tclsh <<< 'source flow/drb_top.tcl; puts $$metal_cut_wire') \
	  $(METAL_LIBRARIES)

# Map the cones onto the spare masters of the threshold voltage that the groups hold
# The cones' inputs arrive as the released layout has them, so that the mapping is built for speed
# and puts late inputs near the registers: built for area, the cones ran ten gates deep and missed
# the period by 409 ps at SS.
$(METAL_BUILD)/cone_arrivals.txt: $(METAL_BUILD)/cone_cut.v
	$(METAL_ENV) FLOW_START=$(METAL_START) FLOW_PINS=$(METAL_BUILD)/cone_sources.txt FLOW_ARRIVALS=$@ $(PNR_CMD) \
	  -log $(METAL_BUILD)/metal_arrivals.log flow/metal_arrivals.tcl

$(METAL_BUILD)/cone_mapped.v: $(METAL_BUILD)/cone_cut.v $(METAL_BUILD)/cone_barred.txt $(METAL_BUILD)/cone_arrivals.txt
	python3 scripts/metal_cone_sdc.py $(METAL_BUILD)/cone_cut.v $(METAL_BUILD)/cone_arrivals.txt \
	  $(shell awk '/create_clock -name core_clk/ { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' \
	  sdc/drb_top_core.sdc) $(shell tclsh <<< 'source flow/drb_top.tcl; puts $$metal_cone_timing') > $(METAL_BUILD)/cone.sdc
	$(call metal_map,$(foreach library,$(METAL_LIBRARIES),$(if $(findstring _RVT_SS_,$(library)),$(library))),\
	  $(METAL_BUILD)/cone_barred.txt,$<,$@,$(METAL_BUILD)/cone.sdc)

$(METAL_BUILD)/metal_patch.tcl: $(METAL_BUILD)/cone_mapped.v scripts/metal_gates.py
	python3 scripts/metal_gates.py $(METAL_BUILD)/cones.tcl $(METAL_BUILD)/cone_cuts.txt $< \
	  $(subst $(space),$(comma),$(filter-out $(METAL_BARRED),$(subst $(comma),$(space),$(METAL_SPARES)))) $@

# Wire in the spares and stitch the used spare flops into the scan chains
$(METAL_BUILD)/edit.key: $(METAL_BUILD)/metal_patch.tcl $(METAL_START)/final.def FORCE
	$(call metal_key,flow/metal_eco.tcl flow/platform.tcl $(METAL_BUILD)/metal_patch.tcl $(METAL_START)/final.def \
	  $(METAL_START)/scan_chains.txt,Spares Metal,)

$(METAL_BUILD)/metal_unpruned.def $(METAL_BUILD)/metal_nets.txt $(METAL_BUILD)/scan_chains.txt &: $(METAL_BUILD)/edit.key
	$(METAL_ENV) FLOW_START=$(METAL_START) $(PNR_CMD) -log $(METAL_BUILD)/metal_eco.log flow/metal_eco.tcl

# Cut the branches that served the pins that kept nets lose
$(METAL_BUILD)/metal_edit.def: $(METAL_BUILD)/metal_unpruned.def scripts/metal_prune.py
	python3 scripts/metal_prune.py $< $@ $(METAL_BUILD)/metal_nets.txt $(METAL_START)/final.def \
	  $(lastword $(subst -, ,$(shell tclsh <<< 'source flow/drb_top.tcl; puts $$metal_layers'))) \
	  $(shell tclsh <<< 'source flow/platform.tcl; puts $$tech_lef') $(METAL_LEFS) > $(METAL_BUILD)/metal_prune.rpt

# Route the listed nets with every other wire held, and splice their wiring in
$(METAL_BUILD)/route.key: $(METAL_BUILD)/metal_edit.def FORCE
	$(call metal_key,flow/metal_route.tcl flow/platform.tcl $(PNR_OPTIONS) scripts/metal_splice.py scripts/metal_prune.py $(METAL_BUILD)/metal_edit.def \
	  $(METAL_BUILD)/metal_nets.txt $(METAL_ABSTRACT).lef,Spares Metal Router,$(THREADS))

$(METAL_BUILD)/eco.odb: $(METAL_BUILD)/route.key
	$(METAL_ENV) $(PNR_CMD) -log $(METAL_BUILD)/metal_route.log flow/metal_route.tcl
	python3 scripts/metal_splice.py $(METAL_BUILD)/metal_edit.def $(METAL_BUILD)/metal_route.def \
	  $(METAL_BUILD)/metal_nets.txt $(METAL_BUILD)/metal_branches.txt $(METAL_BUILD)/metal.def
	$(METAL_ENV) FLOW_DEF=$(METAL_BUILD)/metal.def $(PNR_CMD) -log $(METAL_BUILD)/metal_read.log flow/metal_read.tcl

# Write the final views and merge the GDS, as the flow's finishing stage does
$(METAL_BUILD)/finish.key: $(METAL_BUILD)/eco.odb $(METAL_ABSTRACT).lef FORCE
	$(call metal_key,flow/finish.tcl flow/scenes.tcl flow/merge_gds.py flow/platform.tcl $(METAL_BUILD)/eco.odb \
	  $(METAL_SDC_FILES) build/spare/drb_subch/final.gds,Design Macros Finishing,)

$(METAL_BUILD)/final.odb $(METAL_BUILD)/final.def $(METAL_BUILD)/final.spef $(METAL_BUILD)/final.gds &: $(METAL_BUILD)/finish.key
	$(METAL_ENV) FLOW_MODES="$(METAL_MODES)" $(PNR_CMD) -log $(METAL_BUILD)/finish.log flow/finish.tcl
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(METAL_BUILD)/final.def -rd inputs=$(METAL_BUILD)/final_merge.txt \
	  -rd gds_file=$(METAL_BUILD)/final.gds -r flow/merge_gds.py 2>&1 | tee $(METAL_BUILD)/merge.log

# Report the worst setup path into each register of the change, with its wire against its ends' distance
$(METAL_BUILD)/metal_paths.rpt: $(METAL_BUILD)/final.odb flow/metal_paths.tcl
	$(METAL_ENV) $(PNR_CMD) -log $(METAL_BUILD)/metal_paths.log flow/metal_paths.tcl

# Write the top's abstract, one corner a session
$(METAL_BUILD)/abstract.key: $(METAL_BUILD)/final.odb FORCE
	$(call metal_key,flow/abstract.tcl flow/platform.tcl $(METAL_BUILD)/final.odb $(METAL_SDC_FILES),Design,)

$(METAL_BUILD)/abstract/drb_top.lef $(METAL_BUILD)/abstract/drb_top_SS.lib $(METAL_BUILD)/abstract/drb_top_TT.lib \
  $(METAL_BUILD)/abstract/drb_top_FF.lib &: $(METAL_BUILD)/abstract.key
	$(foreach corner,SS TT FF,$(METAL_ENV) FLOW_CORNER=$(corner) FLOW_SDC=sdc/drb_top_views.sdc FLOW_FROM=$(METAL_BUILD)/final.odb \
	  $(PNR_CMD) -log $(METAL_BUILD)/abstract_$(corner).log flow/abstract.tcl &&) true

endif

# Check the spares of release 1.3's layouts, with the function of each used one
.PHONY: check-spares-metal
check-spares-metal:
	@test -f $(SPARE_SUBCH)/final.def -a -f $(METAL_BUILD)/final.def || { echo "no layouts of release 1.3, run make release-1.3 first"; exit 1; }
	@mkdir -p $(METAL_ROOT)/check
	$(call run_spare_check,drb_subch,$(SPARE_SUBCH)/final.def,$(SPARE_SUBCH)/spares.csv) > $(METAL_ROOT)/check/drb_subch.log 2>&1; status=$$?; cat $(METAL_ROOT)/check/drb_subch.log; exit $$status
	$(call run_spare_check,drb_top,$(METAL_BUILD)/final.def,$(METAL_BUILD)/spares.csv) --functions $(METAL_BUILD)/metal_used.txt > $(METAL_ROOT)/check/drb_top.log 2>&1; status=$$?; cat $(METAL_ROOT)/check/drb_top.log; exit $$status

# Check the spare check and the frozen exceptions on planted faults
# The spare check must fail a used spare that the list of used spares leaves out, and the
# exception check a configuration that leaves out one used spare.
.PHONY: check-spares-metal-case
check-spares-metal-case:
	@test -f $(METAL_BUILD)/final.def || { echo "no layout of release 1.3, run make release-1.3 first"; exit 1; }
	@mkdir -p $(METAL_ROOT)/case
	tail -n +2 $(METAL_BUILD)/metal_used.txt > $(METAL_ROOT)/case/used_short.txt
	$(call expect_failure,$(call run_spare_check,drb_top,$(METAL_BUILD)/final.def,$(METAL_ROOT)/case/spares.csv) \
	  --functions $(METAL_ROOT)/case/used_short.txt,$(METAL_ROOT)/case/used_short.log,"is used but not in the list" "SPARES FAIL")
	cp signoff/drb_top_metal.toml $(METAL_ROOT)/case/except_short.toml
	sed -i '0,/^  "spare_/{/^  "spare_/d}' $(METAL_ROOT)/case/except_short.toml
	$(call expect_failure,python3 scripts/metal_frozen_except.py $(METAL_BUILD)/metal_used.txt $(METAL_BUILD)/metal_scan.rpt $(METAL_BUILD)/metal_patch.tcl \
	  $(METAL_ROOT)/case/except_short.toml --check,$(METAL_ROOT)/case/except_short.log,"differs")

# Compare the loads of the clock leaves that the change touches with releases 1.1 and 1.2
.PHONY: metal-leaf-loads
metal-leaf-loads: $(METAL_BUILD)/leaf_loads.txt
$(METAL_BUILD)/leaf_loads.txt: $(METAL_BUILD)/final.spef scripts/leaf_loads.py
	python3 scripts/leaf_loads.py $(METAL_BUILD)/metal_clock.rpt $(METAL_BUILD)/metal_nets.txt \
	  1.1=build/eco/drb_top/final.spef 1.2=$(METAL_START)/final.spef 1.3=$(METAL_BUILD)/final.spef > $@
	tail -n 1 $@

# Route the change by the router's own ECO method instead, to judge it against the held wires
# The result goes to its own folder and into no release; scripts/metal_route_compare.py counts
# the nets whose wires changed, by layer, and the router's violations.
.PHONY: metal-route-router
metal-route-router: $(METAL_BUILD)/metal_edit.def
	@mkdir -p $(METAL_ROOT)/router
	$(METAL_ENV) FLOW_THREADS=4 FLOW_OUT=$(METAL_ROOT)/router $(subst -threads $(THREADS),-threads 4,$(PNR_CMD)) -log $(METAL_ROOT)/router/route.log flow/metal_route_router.tcl
	python3 scripts/metal_route_compare.py $(METAL_START)/final.def $(METAL_ROOT)/router/router.def $(METAL_BUILD)/metal_nets.txt \
	  $(METAL_ROOT)/router/router_drc.rpt | tee $(METAL_ROOT)/router/compare.txt

# Check the final database of release 1.3 with the router's own rule check
# The case copies the final layout with one wire of a routed net of the change laid over another
# net's wire, and the check must fail it.
.PHONY: metal-drc metal-drc-case
metal-drc:
	@test -f $(METAL_BUILD)/final.odb || { echo "no layout of release 1.3, run make release-1.3 first"; exit 1; }
	$(METAL_ENV) FLOW_DB=$(METAL_BUILD)/final.odb FLOW_REPORT=$(METAL_BUILD)/metal_check_drc.rpt $(PNR_CMD) \
	  -log $(METAL_BUILD)/metal_check_drc.log flow/metal_check_drc.tcl

metal-drc-case:
	@test -f $(METAL_BUILD)/final.odb || { echo "no layout of release 1.3, run make release-1.3 first"; exit 1; }
	@mkdir -p $(METAL_ROOT)/case
	$(METAL_ENV) FLOW_DB=$(METAL_BUILD)/final.odb FLOW_OUT=$(METAL_ROOT)/case/drc_short.odb $(PNR_CMD) \
	  -log $(METAL_ROOT)/case/drc_short_make.log tests/cases/metal_short.tcl
	$(call expect_failure,$(METAL_ENV) FLOW_DB=$(METAL_ROOT)/case/drc_short.odb FLOW_REPORT=$(METAL_ROOT)/case/drc_short.rpt \
	  $(PNR_CMD) -log $(METAL_ROOT)/case/drc_short_check.log flow/metal_check_drc.tcl,$(METAL_ROOT)/case/drc_short.log,"Metal DRC: FAIL")

# Draw release 1.3's top with the spares that the change uses as a group of their own
.PHONY: metal-picture
metal-picture:
	@test -f $(METAL_BUILD)/final.def || { echo "no layout $(METAL_BUILD)/final.def, run make release-1.3 first"; exit 1; }
	awk -F '\t' '{ print "added", $$1, $$2 }' $(METAL_BUILD)/metal_used.txt > $(METAL_BUILD)/metal_changes.txt
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(METAL_BUILD)/final.def $(METAL_BUILD)/final_merge.txt \
	  doc/images/drb_top_release_1_3.png --width 1600 --changes $(METAL_BUILD)/metal_changes.txt \
	  --changes-label "spares used by the change"

# Setup budget of LATE_TAG bit 30's read path at SS
# The wire per micron is fitted to release 1.2's extracted top. The path is the one that the third
# approach builds: release 1.2's cells from cmd_addr_q[5]'s clock to the cut net eco_net_1026
# (its arrival of 657.9 ps in release 1.2's timing less that register's clock arrival of 407.9 ps),
# then the mapped AO22, OR2 and AO22 into rdata_q[30]; the skew of 20.9 ps between the launching
# and the capturing clock, after reconvergence, is run 041's on that path.
METAL_BUDGET_ARGS = --period 943.4 --uncertainty 0.03 --skew 20.9 --setup-slew 40 \
  --given "release 1.2's cells from cmd_addr_q[5]'s clock to the cut net eco_net_1026=250.0" \
  --gate AO22x1_ASAP7_75t_R:Y:1.5 --gate OR2x2_ASAP7_75t_R:Y:1.0 --gate AO22x1_ASAP7_75t_R:Y:1.0 \
  --repeater BUFx4_ASAP7_75t_R --capture SDFHx1_ASAP7_75t_R
.PHONY: metal-budget
metal-budget:
	@mkdir -p $(METAL_BUILD)
	@{ echo "# Setup budget of LATE_TAG bit 30's read path at SS, written by scripts/metal_budget.py (make metal-budget)"; \
	  for layers in M4,M5 M2,M3; do python3 scripts/metal_budget.py --def $(SPARE_TOP)/final.def --spef $(SPARE_TOP)/final.spef \
	    $(METAL_BUDGET_ARGS) --layers $$layers $(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_220123.lib,$(METAL_LIBRARIES)) \
	    || exit 1; echo; done; } > $(METAL_BUILD)/metal_budget.txt
	@cat $(METAL_BUILD)/metal_budget.txt
