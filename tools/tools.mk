# Tool invocations

THREADS := 4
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

# Simulation and equivalence
SIM_CMD = $(SIM) sim
LEC_CMD = $(LEC) --config

# OpenROAD for checks and pictures
OPENROAD_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

# Environment of every flow script
FLOW_ENV = FLOW_LEVEL=$(LEVEL) FLOW_BUILD=$(BUILD) FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) FLOW_SEED=$(PLACE_SEED) \
  FLOW_ABSTRACTS="$(ABSTRACTS)"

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
