# Hand-off views

# Build every level to its final layout and abstract, then write each level's views into its own
# folder with a manifest. With HANDOFF_FLOW=no the views come from the layouts and abstracts that
# FLOW_ROOT holds as they are, and no flow stage runs.
HANDOFF_ROOT := build/handoff
HANDOFF_LEVELS := drb_subch drb_top
HANDOFF_FLOW ?= yes
HANDOFF := $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_WORK := $(HANDOFF_ROOT)/work/$(LEVEL)
HANDOFF_SPARES ?= no
export HANDOFF_SPARES
HANDOFF_VIEWS := $(LEVEL).gds $(LEVEL).lef $(LEVEL)_SS.lib $(LEVEL)_TT.lib $(LEVEL)_FF.lib $(LEVEL).v \
  $(LEVEL)_SS.spef $(LEVEL)_FF.spef $(LEVEL)_func.sdc $(LEVEL)_shift.sdc $(if $(filter yes,$(HANDOFF_SPARES)),$(LEVEL)_spares.csv)

# Name the built files by absolute path
# No flow target has these names, so writing the views never starts a stage. The flow runs before,
# level by level.
HANDOFF_LAYOUT := $(abspath $(BUILD))

# run_handoff: run script $(1) in the layout tool with the words $(2)
run_handoff = $(FLOW_ENV) FLOW_MODES="$(MODES)" FLOW_ARGS="$(2)" $(PNR_CMD) $(1)

.PHONY: handoff handoff-views handoff-case

handoff:
	@start=$$(date +%s); \
	for level in $(HANDOFF_LEVELS); do \
	  if [ "$(HANDOFF_FLOW)" = yes ]; then \
	    echo "== $$level: final layout and abstract"; \
	    $(MAKE) --no-print-directory finish abstract LEVEL=$$level || exit 1; \
	  fi; \
	  echo "== $$level: hand-off views"; \
	  $(MAKE) --no-print-directory handoff-views LEVEL=$$level || exit 1; \
	done; \
	echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF_ROOT), $$(( $$(date +%s) - start )) s"

handoff-views: $(HANDOFF)/manifest.txt

# Copy the layout, the netlist, the abstract and the finish stage's extraction
define handoff_copy
$(HANDOFF)/$(1): $(HANDOFF_LAYOUT)/$(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(LEVEL).gds,final.gds))
$(eval $(call handoff_copy,$(LEVEL).v,final.v))
$(eval $(call handoff_copy,$(LEVEL)_spares.csv,spares.csv))
$(eval $(call handoff_copy,$(LEVEL)_SS.spef,final.spef))
$(eval $(call handoff_copy,$(LEVEL).lef,abstract/$(LEVEL).lef))
$(foreach corner,SS TT FF,$(eval $(call handoff_copy,$(LEVEL)_$(corner).lib,abstract/$(LEVEL)_$(corner).lib)))

# Extract the fast corner in a session of its own
$(HANDOFF)/$(LEVEL)_FF.spef: $(HANDOFF_LAYOUT)/final.odb scripts/handoff_extract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_handoff,scripts/handoff_extract.tcl,$(BUILD)/final.odb $@) 2>&1 | tee $(HANDOFF_WORK)/extract.log

# Flatten the sign-off constraints of both modes and check them against their sources
$(HANDOFF)/$(LEVEL)_func.sdc $(HANDOFF)/$(LEVEL)_shift.sdc &: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.spef \
  $(SDC_FILES) scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call run_handoff,scripts/handoff_sdc.tcl,$(BUILD)/final.odb $(BUILD)/final.spef \
	  $(HANDOFF) $(HANDOFF_WORK) write) 2>&1 | tee $(HANDOFF_WORK)/sdc.log

# Check every view and list it
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) scripts/handoff_manifest.sh
	scripts/handoff_manifest.sh $(LEVEL) $(HANDOFF) $(BUILD)

# Empty the netlist and rename the cell of one timing view, then change one input budget
HANDOFF_CASE := $(HANDOFF_ROOT)/case/$(LEVEL)

handoff-case: $(HANDOFF)/manifest.txt
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)/views
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(HANDOFF_CASE)/views
	: > $(HANDOFF_CASE)/views/$(LEVEL).v
	sed -i 's/cell ("\?$(LEVEL)"\?)/cell (renamed)/' $(HANDOFF_CASE)/views/$(LEVEL)_TT.lib
	$(call expect_failure,scripts/handoff_manifest.sh $(LEVEL) $(HANDOFF_CASE)/views $(BUILD),$(HANDOFF_CASE)/views.log, \
	  "$(LEVEL).v is missing or empty" "$(LEVEL)_TT.lib has no cell $(LEVEL)" "HANDOFF VIEWS FAIL")
	sed -i '0,/-max [0-9.]\+ /s//-max 1 /' $(HANDOFF_CASE)/views/$(LEVEL)_func.sdc
	$(call expect_failure,$(call run_handoff,scripts/handoff_sdc.tcl,$(BUILD)/final.odb $(BUILD)/final.spef \
	  $(HANDOFF_CASE)/views $(HANDOFF_CASE)/work check),$(HANDOFF_CASE)/sdc.log,"^FAIL  func" "HANDOFF SDC FAIL (1 of 2 modes)")
	@echo "the hand-off checks failed the emptied netlist, the renamed cell and the changed budget, as they must"
