# Synthesis and layout tools

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SLVT_MAX_PCT = 28
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, fed OpenROAD scripts
PNR_TOOL = laypnr
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS)

# Layout pictures
IMAGE_TOOL = openroad
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_splash -exit -threads $(PNR_THREADS)

# Tool versions, for the stage stamps
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) --version 2>&1 | head -1)
