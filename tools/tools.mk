# Tool commands

# Synthesis
SYNTH_THREADS = 8
SYNTHESIZE = gatesyn tools/synth.tcl -threads $(SYNTH_THREADS) $(if $(RTL_DEFINES),-defines "$(RTL_DEFINES)")
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Synthesis with every module kept, for the cells by unit
SYNTHESIZE_UNITS = $(SYNTHESIZE) -hierarchy kept

# Layout
LAYOUT_TOOL = laypnr
LAYOUT_THREADS = 4
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)

# Equivalence check
EQUIVALENCE = sh tools/eqcheck/run.sh
EQUIVALENCE_INPUTS = $(wildcard tools/eqcheck/*)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# Simulation
SIMULATOR = poppy sim

# Reset, scan and saturation simulations
XPROP = SIMULATOR="$(SIMULATOR)" sh tools/xprop.sh
SCAN_SIM = SIMULATOR="$(SIMULATOR)" PLATFORM_DIR="$(PLATFORM_DIR)" sh tools/scan_sim.sh
SATURATION = SIMULATOR="$(SIMULATOR)" sh tools/saturation.sh
SATURATION_GATES = SIMULATOR="$(SIMULATOR)" PLATFORM_DIR="$(PLATFORM_DIR)" sh tools/saturation_gates.sh
