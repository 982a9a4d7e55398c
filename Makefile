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

.PHONY: cts route balance eco finish

# A level with partitions balances their clock pins on the routed layout before the ECO
ECO_FROM = $(if $(PARTITIONS),balance,route)

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
balance: $(BUILD)/balance.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds

# Content keys
# Each stage runs again only when its key changes. A key holds the hashes of the stage's files,
# of the sections of the level's settings that the stage reads, and of the tool versions, and
# it is rewritten only when that content differs, so file dates alone start nothing. Paths under
# the build folder are written relative to it, so a build moved to another folder keeps its keys.
settings_sections = awk 'BEGIN { RS = "" } $$0 ~ /^\# ($(subst $(space),|,$(1)))[^\n]*\n/' $(SETTINGS)
space := $(subst ,, )
comma := ,

define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  $(FLOW_ROOT)/|  |'; $(call settings_sections,$(2)) | sha256sum; printf '%s\n' "$(TOOL_VERSIONS)" $(3); } > $@.new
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
	$(call content_key,flow/cts.tcl flow/hierarchy.tcl flow/scenes.tcl flow/platform.tcl $(PNR_OPTIONS) $< $(SDC_FILES) $(ABSTRACTS:%=%_SS.lib) $(ABSTRACTS:%=%_FF.lib),Design Macros Routing Clocks Ports Repair,$(THREADS))

$(BUILD)/route.key: $(BUILD)/cts.odb FORCE
	$(call content_key,flow/route.tcl flow/scenes.tcl flow/platform.tcl $< $(SDC_FILES),Design Macros Routing Clocks Repair Router,$(THREADS))

$(BUILD)/balance.key: $(BUILD)/route.odb $(ABSTRACTS:%=%_SS.lib) $(ABSTRACTS:%=%_FF.lib) FORCE
	$(call content_key,flow/balance.tcl flow/hierarchy.tcl flow/scenes.tcl flow/platform.tcl $< $(BUILD)/route.spef $(SDC_FILES) $(ABSTRACTS:%=%_SS.lib) $(ABSTRACTS:%=%_FF.lib),Design Macros Routing Clocks Router,$(THREADS))

$(BUILD)/eco.key: $(BUILD)/$(ECO_FROM).odb FORCE
	$(call content_key,flow/eco.tcl flow/scenes.tcl flow/platform.tcl $< $(BUILD)/$(ECO_FROM).spef $(SDC_FILES),Design Macros Routing Repair Router ECO,$(THREADS))

$(BUILD)/finish.key: $(BUILD)/eco.odb FORCE
	$(call content_key,flow/finish.tcl flow/scenes.tcl flow/merge_gds.py flow/platform.tcl $< $(SDC_FILES) $(PARTITIONS:%=$(FLOW_ROOT)/%/final.gds),Design Macros Finishing,)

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

$(BUILD)/balance.odb: $(BUILD)/balance.key
	$(call run_stage,balance,FLOW_MODES="$(MODES)")

$(BUILD)/eco.odb: $(BUILD)/eco.key
	$(call run_stage,eco,FLOW_MODES="$(MODES)" FLOW_FROM=$(ECO_FROM))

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

# Verdicts that the bad layout must fail, beside the check's failure as a whole
FLOORPLAN_CASE_FAILS_drb_subch := "^FAIL  scan/ends: .*u_rd_rst_sync" "^FAIL  scan/ends: .*u_stamp"

check-floorplan-case: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/case
	$(call run_check,$(FLOORPLAN_CASE),$(BUILD)/scan.def $(BUILD)/place.def $(BUILD)/scan_chains.txt $(BUILD)/case/floorplan.def $(BUILD)/case/place.def $(BUILD)/case/settings.tcl)
	@if $(call run_check,scripts/check_floorplan.tcl,$(LEVEL) $(BUILD)/case/floorplan.def $(BUILD)/case/place.def $(BUILD)/case/settings.tcl) \
	    > $(BUILD)/case/check.log 2>&1; then \
	  cat $(BUILD)/case/check.log; echo "check_floorplan passed a bad layout"; exit 1; \
	fi
	@cat $(BUILD)/case/check.log
	@for pattern in $(FLOORPLAN_CASE_FAILS_$(LEVEL)); do \
	  grep -qE "$$pattern" $(BUILD)/case/check.log || { echo "check_floorplan did not fail $$pattern"; exit 1; }; \
	done
	@echo "check_floorplan failed the bad layout, as it must"

clean-flow:
	rm -rf $(BUILD)

# Draw the routed level's units, macros and pins for the documents
.PHONY: picture
picture:
	@test -f $(BUILD)/final.def || { echo "no layout $(BUILD)/final.def, build the level first"; exit 1; }
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(BUILD)/final.def $(BUILD)/final_merge.txt doc/images/$(LEVEL).png \
	  --width $(if $(PARTITIONS),1600,1000)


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

.PHONY: model bench bench-four-state units ci signoff-function signoff-early

model:
	model/run_models.sh

bench:
	tb/run_bench.sh

bench-four-state:
	tb/run_bench.sh --four-state

units:
	tests/unit/run_drb_subch.sh 1
	tests/unit/run_drb_column.sh
	tests/unit/run_drb_top_units.sh

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Run both levels side by side, each into a log of its own, and print the logs in turn
FUNCTION_CONFIGS := $(SIGNOFF_LEVELS)

signoff-function:
	@mkdir -p build/ci
	@for level in $(FUNCTION_CONFIGS); do \
	  signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) --out build/ci/$${level}_function \
	    > build/ci/$${level}_function.log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(FUNCTION_CONFIGS); do echo "== $$level"; cat build/ci/$${level}_function.log; done; \
	exit $$status

signoff-early:
	$(MAKE) --no-print-directory place LEVEL=drb_subch
	$(MAKE) --no-print-directory place LEVEL=drb_top
	signoff run signoff/drb_subch.toml --early build/flow/drb_subch/place.def --out build/ci/drb_subch_early
	signoff run signoff/drb_top.toml --early build/flow/drb_top/place.def --out build/ci/drb_top_early

# Continuous integration
# The testbench and its checks at both levels, the unit testbenches, the partition through global
# placement with its gates and its equivalence proof, and the early sign-off of both levels.
# Every step runs, and the target fails at the end if any step failed.
CI_STEPS := lock signoff-function units place@drb_subch check-place@drb_subch check-place-case@drb_subch \
  check-floorplan@drb_subch check-floorplan-case@drb_subch lec@drb_subch lec-case@drb_subch signoff-early

ci:
	@failed=""; passed=0; count=0; \
	for item in $(CI_STEPS); do \
	  target=$${item%@*}; level=$${item#*@}; [ "$$level" = "$$item" ] && level=$(LEVEL); \
	  echo "== $$target LEVEL=$$level"; \
	  count=$$((count + 1)); \
	  if [ "$$target" = lock ]; then \
	    signoff lock && passed=$$((passed + 1)) || failed="$$failed lock"; \
	  else \
	    $(MAKE) --no-print-directory $$target LEVEL=$$level && passed=$$((passed + 1)) || failed="$$failed $$item"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "CI steps that failed:$$failed"; fi; \
	echo "CI: $$passed passed, $$((count - passed)) failed"; \
	[ -z "$$failed" ]

# Verification scripts
# The scripts read each level at its placement unless a later stage is named (SUBCH_STAGE=final,
# TOP_STAGE=final), with the parasitics of that stage's views, extracted from a routed layout or
# estimated from a placed one, unless a file is named for a level and corner (SUBCH_SPEF_SS,
# SUBCH_SPEF_FF, TOP_SPEF_SS, TOP_SPEF_FF). Each case target runs its script on a generated bad
# input and passes only when the script fails there for the planted fault.
SUBCH_STAGE ?= place
TOP_STAGE ?= place
VERIFY_ROOT := build/verify
RTL_FOLDER ?= rtl
FLOORPLAN_ROOT ?= $(FLOW_ROOT)
CASES := $(VERIFY_ROOT)/cases
SUBCH_VIEWS := $(VERIFY_ROOT)/views/drb_subch/$(SUBCH_STAGE)
TOP_VIEWS := $(VERIFY_ROOT)/views/drb_top/$(TOP_STAGE)
STAGE_OF = $(if $(filter drb_top,$(1)),$(TOP_STAGE),$(SUBCH_STAGE))
SPEF_OF = $(if $(filter drb_top,$(1)),$(TOP_SPEF_$(2)),$(SUBCH_SPEF_$(2)))
GIVEN_SPEF := $(foreach level,drb_subch drb_top,$(foreach corner,SS FF,$(if $(call SPEF_OF,$(level),$(corner)),$(level)_spef_$(corner)=$(call SPEF_OF,$(level),$(corner)))))
VIEW_WORDS := drb_subch_views=$(SUBCH_VIEWS) drb_top_views=$(TOP_VIEWS) $(GIVEN_SPEF)

# run_verify: run script $(1) in the layout tool for level $(2) with the words $(3)
run_verify = FLOW_LEVEL=$(2) FLOW_ABSTRACTS="$(foreach partition,$(PARTITIONS_$(2)),$(FLOW_ROOT)/$(partition)/abstract/$(partition))" \
  FLOW_THREADS=$(THREADS) FLOW_ARGS="$(3)" $(PNR_CMD) $(1)

# expect_failure: run command $(1) into log $(2), and pass only if it fails with every pattern $(3) in the log
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then echo "passed a bad input, see $(2)"; exit 1; fi
	@for pattern in $(3); do grep -q -- "$$pattern" $(2) || { echo "failed without '$$pattern', see $(2)"; exit 1; }; done
	@grep -E "FAIL" $(2) | head -n 12
endef

.PHONY: verify verify-cases gray-bus-table gray-bus-table-partition flat-timing check-targets scan-shift-sim \
  scan-shift-sim-rtl xprop-reset-sim gray-bus-table-case flat-timing-case check-targets-case scan-shift-sim-case \
  scan-shift-sim-rtl-case xprop-reset-sim-case

# Write a level's netlist and parasitics from a stage's DEF
# The DEF is no prerequisite, so that a check never starts the flow. A missing DEF stops the check,
# and the views are written again whenever the content of the DEF or of the script differs from
# what they were written from.
$(VERIFY_ROOT)/views/%/source.tcl: FORCE
	@test -f $(FLOW_ROOT)/$*.def || { echo "no layout $(FLOW_ROOT)/$*.def, build that stage first"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_ROOT)/$*.def | sed 's|  $(FLOW_ROOT)/|  |'; sha256sum scripts/write_views.tcl; } > $(@D)/views.key.new
	@if [ ! -f $@ ] || ! cmp -s $(@D)/views.key.new $(@D)/views.key; then \
	  rm -f $@ && $(call run_verify,scripts/write_views.tcl,$(firstword $(subst /, ,$*)),$(FLOW_ROOT)/$*.def $(@D)) && \
	  mv -f $(@D)/views.key.new $(@D)/views.key; \
	else \
	  echo "Views of $* are up to date"; \
	fi

# Tabulate the Gray buses across the hierarchy, and in the partition alone
gray-bus-table: $(SUBCH_VIEWS)/source.tcl $(TOP_VIEWS)/source.tcl
	$(call run_verify,scripts/gray_bus_table.tcl,drb_top,level=drb_top $(VIEW_WORDS) out=$(VERIFY_ROOT)/gray_bus/drb_top)

gray-bus-table-partition: $(SUBCH_VIEWS)/source.tcl
	$(call run_verify,scripts/gray_bus_table.tcl,drb_subch,level=drb_subch $(VIEW_WORDS) out=$(VERIFY_ROOT)/gray_bus/drb_subch)

# Time the top flat with its partitions
flat-timing: $(SUBCH_VIEWS)/source.tcl $(TOP_VIEWS)/source.tcl
	$(call run_verify,scripts/flat_timing.tcl,drb_top,level=drb_top $(VIEW_WORDS) out=$(VERIFY_ROOT)/flat_timing)

# Hold a level to the targets that sign-off does not measure
check-targets: $(VERIFY_ROOT)/views/$(LEVEL)/$(call STAGE_OF,$(LEVEL))/source.tcl
	$(call run_verify,scripts/check_targets.tcl,$(LEVEL),level=$(LEVEL) def=$(BUILD)/$(call STAGE_OF,$(LEVEL)).def \
	  floorplan_def=$(FLOORPLAN_ROOT)/$(LEVEL)/scan.def spef=$(or $(call SPEF_OF,$(LEVEL),SS),$(<D)/parasitics.spef))

# Shift through every chain of a level
scan-shift-sim: $(SUBCH_VIEWS)/source.tcl $(if $(filter drb_top,$(LEVEL)),$(TOP_VIEWS)/source.tcl)
	FLOW_THREADS=$(THREADS) scripts/scan_shift_sim.sh $(LEVEL) $(if $(filter drb_top,$(LEVEL)),$(TOP_VIEWS),$(SUBCH_VIEWS)) \
	  $(VERIFY_ROOT)/scan_shift/$(LEVEL) $(SUBCH_VIEWS)

# Shift through the RTL of both levels, whose scan outputs carry no chain
scan-shift-sim-rtl:
	FLOW_THREADS=$(THREADS) scripts/scan_shift_sim.sh drb_subch rtl $(VERIFY_ROOT)/scan_shift/rtl_drb_subch $(RTL_FOLDER)
	FLOW_THREADS=$(THREADS) scripts/scan_shift_sim.sh drb_top rtl $(VERIFY_ROOT)/scan_shift/rtl_drb_top $(RTL_FOLDER)

# Reset the top from unknown state
xprop-reset-sim:
	scripts/xprop_reset_sim.sh $(VERIFY_ROOT)/xprop $(RTL_FOLDER)

# Slow one bit of column 2's timestamp copy
gray-bus-table-case: $(SUBCH_VIEWS)/source.tcl $(TOP_VIEWS)/source.tcl
	tclsh tests/cases/slow_net.tcl $(TOP_VIEWS) $(CASES)/gray_bus/views u_subch2 'ts_gray[5]' 300
	$(call expect_failure,$(call run_verify,scripts/gray_bus_table.tcl,drb_top,level=drb_top drb_subch_views=$(SUBCH_VIEWS) \
	  drb_top_views=$(CASES)/gray_bus/views out=$(CASES)/gray_bus),$(CASES)/gray_bus.log,"^timestamp2 *SS .*FAIL delay" \
	  "^timestamp2 *FF .*FAIL" "GRAY BUS TABLE FAIL (2 failed)")
	@echo "gray bus table failed the slowed bit, as it must"

# Slow a partition register's input, and leave out a partition pin's net at the top
flat-timing-case: $(SUBCH_VIEWS)/source.tcl $(TOP_VIEWS)/source.tcl
	tclsh tests/cases/slow_net.tcl $(SUBCH_VIEWS) $(CASES)/flat_slow/views 'u_assembler.line_stamp[0]$$_SDFF_PP0_' D 300
	$(call expect_failure,$(call run_verify,scripts/flat_timing.tcl,drb_top,level=drb_top drb_subch_views=$(CASES)/flat_slow/views \
	  drb_top_views=$(TOP_VIEWS) out=$(CASES)/flat_slow),$(CASES)/flat_slow.log,"^func *SS .*FAIL" "FLAT TIMING FAIL")
	@grep -q "^Endpoint: u_subch[0-3]/u_assembler.line_stamp\[0\]" $(CASES)/flat_slow/func_SS.log \
	  || { echo "the slowed register is not among the worst paths"; exit 1; }
	tclsh tests/cases/slow_net.tcl $(TOP_VIEWS) $(CASES)/flat_torn/views u_subch1 iss_valid drop
	$(call expect_failure,$(call run_verify,scripts/flat_timing.tcl,drb_top,level=drb_top drb_subch_views=$(SUBCH_VIEWS) \
	  drb_top_views=$(CASES)/flat_torn/views out=$(CASES)/flat_torn),$(CASES)/flat_torn.log,"u_subch1:iss_valid" \
	  "session func SS gave no results" "FLAT TIMING FAIL")
	@echo "flat timing failed the slowed register and the missing net, as it must"

# Turn cells into SLVT and halve the floorplan's rows, then slow a read clock leaf of the routed partition
check-targets-case: $(VERIFY_ROOT)/views/drb_subch/$(SUBCH_STAGE)/source.tcl $(VERIFY_ROOT)/views/drb_subch/final/source.tcl
	@mkdir -p $(CASES)/targets
	$(call run_verify,tests/cases/targets_bad.tcl,drb_subch,$(FLOORPLAN_ROOT)/drb_subch/scan.def $(FLOW_ROOT)/drb_subch/$(SUBCH_STAGE).def \
	  $(CASES)/targets/floorplan.def $(CASES)/targets/place.def)
	$(call expect_failure,$(call run_verify,scripts/check_targets.tcl,drb_subch,level=drb_subch def=$(CASES)/targets/place.def \
	  floorplan_def=$(CASES)/targets/floorplan.def spef=$(SUBCH_VIEWS)/parasitics.spef),$(CASES)/targets.log, \
	  "^FAIL  vt/slvt_share" "^FAIL  utilization/floorplan" "TARGETS FAIL")
	tclsh tests/cases/slow_net.tcl $(VERIFY_ROOT)/views/drb_subch/final $(CASES)/targets/clock_views \
	  'u_buffer.wr_ptr_gray[0]$$_SDFFE_PP0P_' CLK 300
	$(call expect_failure,$(call run_verify,scripts/check_targets.tcl,drb_subch,level=drb_subch def=$(FLOW_ROOT)/drb_subch/final.def \
	  floorplan_def=$(FLOORPLAN_ROOT)/drb_subch/scan.def spef=$(CASES)/targets/clock_views/parasitics.spef),$(CASES)/targets_clock.log, \
	  "^PASS  clock/core_clk" "^FAIL  clock/rd_clk .*skew" "TARGETS FAIL")
	@echo "target check failed the SLVT share, the utilization and the slowed clock leaf, as it must"

# Shorten one chain and cross two others in the partition, let core_clk through the core clock's multiplexer in test
# mode, which shows only while the functional clocks run, and gate one scan output with scan_en
scan-shift-sim-case: $(SUBCH_VIEWS)/source.tcl
	@mkdir -p $(CASES)/scan_chain
	$(call run_verify,tests/cases/scan_chain_bad.tcl,drb_subch,$(FLOW_ROOT)/drb_subch/$(SUBCH_STAGE).def \
	  $(FLOW_ROOT)/drb_subch/scan_chains.txt $(CASES)/scan_chain/views)
	$(call expect_failure,FLOW_THREADS=$(THREADS) scripts/scan_shift_sim.sh drb_subch $(CASES)/scan_chain/views $(CASES)/scan_chain, \
	  $(CASES)/scan_chain.log,"chain  2: .* flops.*expected .* flops.*FAIL" \
	  "chain  4: no delay" "chain  6: no delay" "SCAN SHIFT FAIL (3 chains)")
	python3 tests/cases/scan_mux_or.py $(SUBCH_VIEWS)/netlist.v $(CASES)/scan_mux/views/netlist.v
	$(call expect_failure,FLOW_THREADS=$(THREADS) scripts/scan_shift_sim.sh drb_subch $(CASES)/scan_mux/views $(CASES)/scan_mux, \
	  $(CASES)/scan_mux.log,"chain  0: .*FAIL" "chain  3: .*FAIL" "chain  4: .*PASS" "chain  7: .*PASS" \
	  "SCAN SHIFT FAIL (4 chains)")
	python3 tests/cases/scan_out_gated.py $(SUBCH_VIEWS)/netlist.v $(CASES)/scan_gated/views/netlist.v 'scan_out[0]'
	$(call expect_failure,FLOW_THREADS=$(THREADS) scripts/scan_shift_sim.sh drb_subch $(CASES)/scan_gated/views $(CASES)/scan_gated, \
	  $(CASES)/scan_gated.log,"chain  0: .*in capture.*FAIL" "SCAN SHIFT FAIL (1 chains)")
	@echo "scan shift simulation failed the broken chains, the open multiplexer and the gated output, as it must"

# Drive one of the partition's scan outputs high in a copy of the RTL
scan-shift-sim-rtl-case:
	@mkdir -p $(CASES)/scan_rtl/rtl
	cp rtl/*.sv $(CASES)/scan_rtl/rtl/
	sed -i "s/^  assign scan_out = '0;/  assign scan_out = 8'h20;/" $(CASES)/scan_rtl/rtl/drb_subch.sv
	@grep -q "assign scan_out = 8'h20;" $(CASES)/scan_rtl/rtl/drb_subch.sv || { echo "no tied scan_out in drb_subch.sv"; exit 1; }
	$(call expect_failure,FLOW_THREADS=$(THREADS) scripts/scan_shift_sim.sh drb_subch rtl $(CASES)/scan_rtl $(CASES)/scan_rtl/rtl, \
	  $(CASES)/scan_rtl.log,"chain  5: no chain.*FAIL" "chain  4: no chain.*PASS" "SCAN SHIFT FAIL (1 chains)")
	@echo "scan shift simulation failed the RTL whose scan output is high, as it must"

# Leave the credit counter without reset
xprop-reset-sim-case:
	tests/cases/xprop_credit_unreset.sh $(CASES)/xprop/rtl
	$(call expect_failure,SIM_CMD="$(SIM_CMD)" scripts/xprop_reset_sim.sh $(CASES)/xprop $(CASES)/xprop/rtl,$(CASES)/xprop.log, \
	  "sch_crd_count is unknown" "XPROP FAIL")
	@echo "four-state reset simulation failed the unreset counter, as it must"

# Run every script and every case, and count the failures
VERIFY_TARGETS := gray-bus-table flat-timing xprop-reset-sim check-targets@drb_subch check-targets@drb_top \
  scan-shift-sim@drb_subch scan-shift-sim@drb_top scan-shift-sim-rtl
verify verify-cases:
	@failed=""; \
	for item in $(if $(filter verify,$@),$(VERIFY_TARGETS),$(patsubst %,%-case,gray-bus-table flat-timing check-targets scan-shift-sim scan-shift-sim-rtl xprop-reset-sim)); do \
	  target=$${item%@*}; level=$${item#*@}; [ "$$level" = "$$item" ] && level=$(LEVEL); \
	  echo "== $$target$$([ "$$item" != "$$target" ] && echo " LEVEL=$$level")"; \
	  $(MAKE) --no-print-directory $$target LEVEL=$$level || failed="$$failed $$item"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; echo "$@: all passed"

# Sign-off of every level
# make signoff builds both levels to GDS, adds the spare cells to both, and runs the sign-off
# command on each level of the release beside the project's own checks, the netlist simulation,
# the spare check, the checks' planted faults and the hand-off views. Every step runs, and the
# target fails if any failed. The steps' results and times are written to
# build/signoff_all/summary.txt, and the Gray-bus table for doc/gray_bus_table.rst beside it
# (SIGNOFF_RUN numbers the run).
.PHONY: signoff

signoff:
	scripts/signoff_all.sh

# Netlist simulation
# The testbench runs on the top's netlist with its four partitions as netlists, each level at the
# stage named below, and passes only when every run passes.
NETLIST_SUBCH_STAGE ?= final
NETLIST_TOP_STAGE ?= final
DESIGN_FILE ?= designs/drb_top.json
NETLIST_ROOT ?= build/netlist_sim
NETLIST_SIM = PNR_CMD="$(PNR_CMD)" NETLIST_THREADS=$(THREADS) FLOW_ROOT=$(FLOW_ROOT) DESIGN_FILE=$(DESIGN_FILE) \
  scripts/netlist_sim.sh
NETLIST_CASE := $(NETLIST_ROOT)/case

.PHONY: netlist-sim netlist-sim-case

netlist-sim:
	$(NETLIST_SIM) $(NETLIST_ROOT)/run $(NETLIST_SUBCH_STAGE) $(NETLIST_TOP_STAGE)

# Invert the data input of one line register in the partition's final netlist
netlist-sim-case:
	@mkdir -p $(NETLIST_CASE)
	python3 tests/cases/netlist_invert.py $(FLOW_ROOT)/drb_subch/final.v $(NETLIST_CASE)/drb_subch_bad.v \
	  'u_assembler.line_data[100]$$' D
	$(call expect_failure,SUBCH_NETLIST=$(NETLIST_CASE)/drb_subch_bad.v $(NETLIST_SIM) $(NETLIST_CASE) final \
	  $(NETLIST_TOP_STAGE) test=workload test=random,$(NETLIST_CASE).log,"has wrong data" "NETLIST SIM FAIL (2 of 2 runs)" "period was never drawn")
	@echo "netlist simulation failed the inverted register, as it must"

include handoff.mk
include spare.mk
