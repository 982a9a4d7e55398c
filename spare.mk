# Spare cells in the layouts of both levels
#
# The starts are the levels' finished layouts as the flow builds them (make finish). The spare
# stage (flow/spare_eco.tcl, settings in each level's Spares section) places groups of spare
# cells in their fill, ties their inputs, routes the new nets under a spacing rule and refills.
# The finishing stage then writes the final views and the GDS, and the abstract stage the
# partition's views, which the top's spare stage and its GDS merge read. Neither level is
# synthesized, placed or routed again: each stage folder takes its start's scan chain list and
# synthesis key, which the checks read. Every step is keyed on its inputs' content, as the
# flow's stages are.

SPARE_ROOT := build/spare
SPARE_SUBCH := $(SPARE_ROOT)/drb_subch
SPARE_TOP := $(SPARE_ROOT)/drb_top
SPARE_SUBCH_START := build/flow/drb_subch
SPARE_TOP_START := build/flow/drb_top
SPARE_ABSTRACT := $(SPARE_SUBCH)/abstract/drb_subch
SPARE_SECTIONS := Design Macros Routing Router Finishing Spares
SPARE_SUBCH_SDC := sdc/drb_subch_func.sdc sdc/drb_subch_shift.sdc sdc/drb_subch_views.sdc
SPARE_TOP_SDC := sdc/drb_top_func.sdc sdc/drb_top_shift.sdc sdc/drb_top_views.sdc
SPARE_ENV_drb_subch = FLOW_LEVEL=drb_subch FLOW_BUILD=$(SPARE_SUBCH) FLOW_SDC=sdc/drb_subch_func.sdc \
  FLOW_THREADS=$(THREADS) FLOW_SEED=$(PLACE_SEED) FLOW_ABSTRACTS= FLOW_TOOL_OPTIONS=$(PNR_OPTIONS)
SPARE_ENV_drb_top = FLOW_LEVEL=drb_top FLOW_BUILD=$(SPARE_TOP) FLOW_SDC=sdc/drb_top_func.sdc \
  FLOW_THREADS=$(THREADS) FLOW_SEED=$(PLACE_SEED) FLOW_ABSTRACTS=$(SPARE_ABSTRACT) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS)
SPARE_MODES_drb_subch := func sdc/drb_subch_func.sdc shift sdc/drb_subch_shift.sdc
SPARE_MODES_drb_top := func sdc/drb_top_func.sdc shift sdc/drb_top_shift.sdc

# The rules stand only where the flow's own rules do not name the stage's folders, which they do
# when the checks run with FLOW_ROOT set to build/spare.
ifeq ($(filter $(SPARE_ROOT)/%,$(BUILD)),)

.PHONY: release spare-subch spare-top spare-abstract

release: $(SPARE_TOP)/final.gds $(SPARE_TOP)/abstract/drb_top.lef
spare-subch: $(SPARE_SUBCH)/final.gds $(SPARE_ABSTRACT).lef
spare-top: $(SPARE_TOP)/final.gds
spare-abstract: $(SPARE_TOP)/abstract/drb_top.lef

# spare_key: write key $@ of level $(1) from the files $(2) and the words $(3)
define spare_key
	@mkdir -p $(@D)
	@{ sha256sum $(2) | sed 's|  build/|  |'; \
	  awk 'BEGIN { RS = "" } $$0 ~ /^# ($(subst $(space),|,$(SPARE_SECTIONS)))[^\n]*\n/' flow/$(1).tcl | sha256sum; \
	  printf '%s\n' "$(TOOL_VERSIONS)" $(3); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# spare_rules: the spare stage, the finishing stage and the abstract of level $(1) in folder $(2)
# from the released layout in folder $(3), with the partitions' abstracts $(4) and constraints $(5)
define spare_rules
$(2)/spare.key: $(3)/final.odb $(foreach abstract,$(4),$(abstract)_SS.lib $(abstract)_FF.lib) FORCE
	$$(call spare_key,$(1),flow/spare_eco.tcl flow/scenes.tcl flow/platform.tcl $(3)/final.odb $(3)/scan_chains.txt \
	  $(5) $(foreach abstract,$(4),$(abstract)_SS.lib $(abstract)_FF.lib),$(THREADS))

$(2)/eco.odb: $(2)/spare.key
	cp $(3)/scan_chains.txt $(3)/synth.key $(2)/
	$(SPARE_ENV_$(1)) FLOW_START=$(3) FLOW_MODES="$(SPARE_MODES_$(1))" $(PNR_CMD) -log $(2)/spare_eco.log flow/spare_eco.tcl

$(2)/finish.key: $(2)/eco.odb $(foreach abstract,$(4),$(dir $(abstract))../final.gds) FORCE
	$$(call spare_key,$(1),flow/finish.tcl flow/scenes.tcl flow/merge_gds.py flow/platform.tcl $(2)/eco.odb \
	  $(5) $(foreach abstract,$(4),$(dir $(abstract))../final.gds),)

$(2)/final.odb $(2)/final.def $(2)/final.spef $(2)/final.gds &: $(2)/finish.key
	$(SPARE_ENV_$(1)) FLOW_MODES="$(SPARE_MODES_$(1))" $(PNR_CMD) -log $(2)/finish.log flow/finish.tcl
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(2)/final.def -rd inputs=$(2)/final_merge.txt \
	  -rd gds_file=$(2)/final.gds -r flow/merge_gds.py 2>&1 | tee $(2)/merge.log

$(2)/abstract.key: $(2)/final.odb FORCE
	$$(call spare_key,$(1),flow/abstract.tcl flow/platform.tcl $(2)/final.odb $(5),)

$(2)/abstract/$(1).lef $(2)/abstract/$(1)_SS.lib $(2)/abstract/$(1)_TT.lib $(2)/abstract/$(1)_FF.lib &: $(2)/abstract.key
	$(foreach corner,SS TT FF,$(SPARE_ENV_$(1)) FLOW_CORNER=$(corner) FLOW_SDC=sdc/$(1)_views.sdc FLOW_FROM=$(2)/final.odb \
	  $(PNR_CMD) -log $(2)/abstract_$(corner).log flow/abstract.tcl &&) true
endef

$(eval $(call spare_rules,drb_subch,$(SPARE_SUBCH),$(SPARE_SUBCH_START),,$(SPARE_SUBCH_SDC)))
$(eval $(call spare_rules,drb_top,$(SPARE_TOP),$(SPARE_TOP_START),$(SPARE_ABSTRACT),$(SPARE_TOP_SDC)))

endif

# Spare check
# Measures the spares of each level's final layout against its settings and writes the level's
# spare inventory beside the layout, for the hand-off views.
.PHONY: check-spares check-spares-case
SPARE_LEFS = $(shell tclsh <<< 'source flow/platform.tcl; source flow/$(1).tcl; \
  puts [concat $$cell_lefs [lmap macro $$macro_masters {string cat $$platform_dir/lef/ $$macro .lef}]]') \
  $(if $(filter drb_top,$(1)),$(SPARE_ABSTRACT).lef)
SPARE_LIBS = $(shell tclsh <<< 'source flow/platform.tcl; puts [corner_libraries TT]')

# run_spare_check: check level $(1) in layout $(2), writing inventory $(3)
run_spare_check = mkdir -p $(SPARE_ROOT)/check && tclsh scripts/spare_settings.tcl $(1) $(SPARE_ROOT)/check/$(1).json && \
  python3 scripts/check_spares.py $(SPARE_ROOT)/check/$(1).json $(2) $(3) $(call SPARE_LEFS,$(1)) --lib $(SPARE_LIBS)

check-spares:
	@test -f $(SPARE_SUBCH)/final.def -a -f $(SPARE_TOP)/final.def || { echo "no spare layouts, run make release first"; exit 1; }
	$(call run_spare_check,drb_subch,$(SPARE_SUBCH)/final.def,$(SPARE_SUBCH)/spares.csv) > $(SPARE_ROOT)/check/drb_subch.log 2>&1; status=$$?; cat $(SPARE_ROOT)/check/drb_subch.log; exit $$status
	$(call run_spare_check,drb_top,$(SPARE_TOP)/final.def,$(SPARE_TOP)/spares.csv) > $(SPARE_ROOT)/check/drb_top.log 2>&1; status=$$?; cat $(SPARE_ROOT)/check/drb_top.log; exit $$status

# Take one group out of the partition's layout, and leave one spare input floating
check-spares-case:
	@test -f $(SPARE_SUBCH)/final.def || { echo "no spare layout $(SPARE_SUBCH)/final.def, run make spare-subch first"; exit 1; }
	@mkdir -p $(SPARE_ROOT)/case
	python3 tests/cases/spare_bad.py $(SPARE_SUBCH)/final.def spare_ $(SPARE_ROOT)/case/group.def $(SPARE_ROOT)/case/floating.def
	$(call expect_failure,$(call run_spare_check,drb_subch,$(SPARE_ROOT)/case/group.def,$(SPARE_ROOT)/case/group.csv), \
	  $(SPARE_ROOT)/case/group.log,"logic cells lie more than 15 um from a group" "SPARES FAIL")
	$(call expect_failure,$(call run_spare_check,drb_subch,$(SPARE_ROOT)/case/floating.def,$(SPARE_ROOT)/case/floating.csv), \
	  $(SPARE_ROOT)/case/floating.log,"input spare_001_nand2x1_1/A is not connected" "SPARES FAIL")
	@echo "spare check failed the missing group and the floating input, as it must"

# Tie every spare flop's clock pin in the partition and show the timer's setup check
# The timer then counts the spare flops as unclocked registers, which sign-off's constrained
# check does not allow: this is why a spare flop's clock pin joins a clock net.
.PHONY: spare-clock-tied ahb-paths
spare-clock-tied:
	@test -f $(SPARE_SUBCH)/final.odb || { echo "no spare layout $(SPARE_SUBCH)/final.odb, run make spare-subch first"; exit 1; }
	@mkdir -p $(SPARE_ROOT)/case
	$(SPARE_ENV_drb_subch) FLOW_MODES="$(SPARE_MODES_drb_subch)" $(PNR_CMD) tests/cases/spare_clock_tied.tcl \
	  > $(SPARE_ROOT)/case/clock_tied.log 2>&1
	@grep -E "^Tied|unclocked" $(SPARE_ROOT)/case/clock_tied.log
	@grep -q "unclocked register/latch pins" $(SPARE_ROOT)/case/clock_tied.log \
	  || { echo "the timer found no unclocked pin, see $(SPARE_ROOT)/case/clock_tied.log"; exit 1; }

# Report the fabric-clock paths between the AHB registers and their pins on the top's east edge
ahb-paths:
	@test -f $(SPARE_TOP)/final.odb || { echo "no spare layout $(SPARE_TOP)/final.odb, run make release first"; exit 1; }
	$(SPARE_ENV_drb_top) FLOW_ARGS="ahb_* u_ahb_regs $(SPARE_TOP)/ahb_paths.rpt" $(PNR_CMD) scripts/report_port_paths.tcl \
	  > $(SPARE_TOP)/ahb_paths.log 2>&1
	@head -n 1 $(SPARE_TOP)/ahb_paths.rpt; grep -E "^==|slack \(" $(SPARE_TOP)/ahb_paths.rpt | paste - -

# Draw the released levels with the spare and tie cells as a group of their own
.PHONY: spare-picture
spare-picture:
	@test -f $(SPARE_TOP)/final.def || { echo "no layout $(SPARE_TOP)/final.def, run make release first"; exit 1; }
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(SPARE_SUBCH)/final.def $(SPARE_SUBCH)/final_merge.txt \
	  doc/images/drb_subch_release_2_0.png --width 1000 --changes $(SPARE_SUBCH)/spare_changes.txt \
	  --changes-label "spare and tie cells"
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(SPARE_TOP)/final.def $(SPARE_TOP)/final_merge.txt \
	  doc/images/drb_top_release_2_0.png --width 1600 --changes $(SPARE_TOP)/spare_changes.txt \
	  --changes-label "spare and tie cells"
