# SYNTHESIS
SIGNOFF_HOME ?= /opt/signoff
SYNTH_EXE ?= gatesyn
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)

synth_run = SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(2)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(abspath $(SDC_FUNC)) SYNTH_SDC_INCLUDES=$(SIGNOFF_HOME) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_STAGES=$(WORK_HOME)/synth/stages SYNTH_NETLIST=$(1) $(SYNTH_EXE) tools/synth.tcl

# LAYOUT
PNR_EXE ?= $(shell command -v laypnr)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null)
# The flow's stage goals are phony and unordered, so they run one at a time
# even under a parallel make.

# The tree builder trades skew for slack unless -max_skew bounds it, tree and
# routing reserve together.
PNR_CTS_ARGS ?= -max_skew 60

orfs_run = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(or $(2),base) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS="$(DONT_USE)" CTS_TOOL_ARGS="$(PNR_CTS_ARGS)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $(1)

# The router's database is not readable by OpenROAD, so checks read DEF.
def_run = ODB_FILE=$(1) DEF_FILE=$(2) VERILOG_FILE=$(3) $(PNR_EXE) -exit -no_init -threads $(THREADS) scripts/odb_to_def.tcl
abstract_run = ODB_FILE=$(1) LEF_FILE=$(2) $(PNR_EXE) -exit -no_init -threads $(THREADS) scripts/write_abstract.tcl

# EQUIVALENCE
# The reference takes the clock gates and macros as library cells, and the
# check runs in the build folder because it refuses inputs in its own working
# folder.
EQ_EXE ?= eqcheck
EQ_VERSION := $(shell $(EQ_EXE) --version 2>/dev/null)
EQ_BUDGET_S ?= 1800
empty :=
space := $(empty) $(empty)
comma := ,

eq_reference = $(SYNTH_EXE) ref --top $(DESIGN) $(foreach define,$(RTL_DEFINES),-D $(define)) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	$(foreach port,$(2),--remove-port $(port)) --findings $(1).findings -o $(1) $(3)

define eq_run
	{ echo "input_paths:"; \
	  echo "  - ['$(1)', '$(1).boxes']"; \
	  echo "  - ['$(2)', '$(1).boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(WORK_HOME)/$(1).findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(4): 0}"; \
	  echo "hints: ['$(3)']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: equiv/report.json"; \
	  echo "log_file: equiv/equiv.log"; } > $(WORK_HOME)/equiv/job.yaml
	cd $(WORK_HOME) && $(EQ_EXE) --config equiv/job.yaml
endef

# SIMULATION
# The four-state simulator runs the bench from unknown start values.
SIM_EXE ?= poppy
# Left alone, the simulator takes every core.
SIM_THREADS ?= 2
sim_run = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4)

print-tools:
	@echo $(SYNTH_EXE) $(notdir $(PNR_EXE)) $(EQ_EXE) $(SIM_EXE)

# The global route's overflow in tracks: the total of the first congestion
# report after GRT-0096 in its log (the routes before repair), which counts
# edges over the adjusted capacity even where laypnr accepts them because
# free tracks remain (GRT-9010).
grt_overflow = awk '/GRT-0096/ {report = 1} report && /^Total/ {print $$NF; exit}' $(1)
# True when the first route ends with its overflow over the adjusted
# capacity alone, every such gcell edge with free tracks left (GRT-9010).
grt_free_tracks = awk '/GRT-0096/ {exit} /GRT-9010/ && /all have free tracks/ {found = 1} END {exit !found}' $(1)

# PIN-ACCESS TRIAL
# The trial's script ends with laypnr's own wiring check, which counts opens
# by metal alone (tools/wiring_check.tcl, into wiring.rpt). The readings
# below take the nets that the global router routed, the detailed router's
# markers, the wiring faults and the first errors of a run that stopped.
trial_run = TRIAL_CHECKS=$(abspath tools/wiring_check.tcl) $(PNR_EXE) -exit -no_init -threads $(THREADS) scripts/pin_trial.tcl
grt_routed_nets = awk '/GRT-0014/ {print $$NF}' $(1)
drt_markers = grep -c '^violation type:' $(1)
wiring_faults = sed -n 's/^wiring faults: //p' $(1)
pnr_errors = grep -m 5 -E '^(\[ERROR|Error)' $(1)
