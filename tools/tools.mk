# Tool invocations

THREADS := 8
PLACE_SEED := 1

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
LEC := eqcheck
OPENROAD := openroad
KLAYOUT := klayout

# Read tool versions for the content keys
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(LEC) --version; $(OPENROAD) -version)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# Layout, one stage a session
PNR_CMD = $(PNR) -exit -no_splash -threads $(THREADS)

# Layout options beyond OpenROAD's, read by the clock tree stage
PNR_OPTIONS := tools/layout_options.tcl

# Simulation and equivalence
SIM_CMD = $(SIM) sim
LEC_CMD = $(LEC) --config

# OpenROAD for checks and pictures
OPENROAD_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

# Environment of every flow script
FLOW_ENV = FLOW_LEVEL=$(LEVEL) FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) FLOW_SEED=$(PLACE_SEED) \
  FLOW_ABSTRACTS="$(ABSTRACTS)"
FLOW_ENV += FLOW_TOOL_OPTIONS=$(PNR_OPTIONS)

# run_synth: synthesize the level's RTL into $(BUILD)/synth.v
define run_synth
	@mkdir -p $(BUILD)
	$(FLOW_ENV) FLOW_RTL="$(RTL_FILES)" $(SYNTH_CMD) 2>&1 | tee $(BUILD)/synth.log
endef

# run_stage: run the layout stage script flow/$(1).tcl, with the variables $(2) and the log $(3)
define run_stage
	@mkdir -p $(BUILD)
	$(FLOW_ENV) $(2) $(PNR_CMD) -log $(BUILD)/$(or $(3),$(1)).log flow/$(1).tcl
endef

# run_check: run check script $(1) in OpenROAD with the words $(2)
define run_check
	$(FLOW_ENV) FLOW_ARGS="$(2)" $(OPENROAD_CMD) $(1)
endef

# run_merge: stream the DEF $(1) into the GDS $(3) with the cell layouts and LEF files listed in $(2)
define run_merge
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd def_file=$(1) -rd inputs=$(2) -rd gds_file=$(3) \
	  -r flow/merge_gds.py 2>&1 | tee $(BUILD)/merge.log
endef

# Equivalence of the placed netlist to the RTL
# The partition of about 11,000 cells proves in seconds with the synthesis stages as hints, so
# the wall budget caps a run that goes astray at three minutes of the CI's twenty.
LEC_STAGE := place
LEC_BUDGET := 180
LEC_RUN = $(FLOW_ENV) FLOW_RTL="$(RTL_FILES)" SYNTH="$(SYNTH)" PNR_CMD="$(PNR_CMD)" LEC_CMD="$(LEC_CMD)" \
  LEC_STAGE=$(LEC_STAGE) LEC_THREADS=$(THREADS) LEC_BUDGET=$(LEC_BUDGET) tools/lec/run_lec.sh

# Registers of a new netlist that differ from a released one, for a functional ECO
ECO_DIFF_FILES := tools/lec/eco_diff.sh tools/lec/eco_diff.yaml
ECO_DIFF = LEC_CMD="$(LEC_CMD)" LEC_THREADS=$(THREADS) LEC_BUDGET=600 FLOW_ABSTRACTS="$(ECO_ABSTRACT)" tools/lec/eco_diff.sh
METAL_DIFF_FILES := $(ECO_DIFF_FILES)
METAL_DIFF = LEC_CMD="$(LEC_CMD)" LEC_THREADS=$(THREADS) LEC_BUDGET=600 FLOW_ABSTRACTS="$(METAL_ABSTRACT)" tools/lec/eco_diff.sh

# Mapping of a metal-only change's cones onto the spare masters
# metal_map: map module $(3) onto the libraries $(1) without the masters listed in $(2), under the
# constraints $(5), into $(4)
define metal_map
	@printf -- '--lib %s\n' $(1) > $(4).args && sed 's/^/--dont-use /' $(2) >> $(4).args
	$(SYNTH) --top metal_cone $$(cat $(4).args) --sdc $(5) -o $(4) $(3) > $(basename $(4)).log 2>&1 || { tail -5 $(basename $(4)).log; false; }
endef
