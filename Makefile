# Latite-FRL build

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

BUILD = build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Kit views
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
vt_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
LIBS_SLOW_LVT = $(call vt_libs,LVT,SS)
LIBS_SLOW_SLVT = $(call vt_libs,SLVT,SS)
LIBS_TYPICAL = $(call vt_libs,LVT,TT) $(call vt_libs,SLVT,TT)
LIBS_FAST = $(call vt_libs,LVT,FF) $(call vt_libs,SLVT,FF)
CHAN_MACROS = fakeram_256x64
TOP_MACROS = fakeram_256x128

# Sources
RTL_COMMON ?= rtl/common/frl_pkg.sv $(filter-out rtl/common/frl_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_CHAN ?= $(sort $(wildcard rtl/chan/*.sv))
RTL_TOP ?= $(sort $(wildcard rtl/top/*.sv))
CHAN_FILES = $(RTL_COMMON) $(RTL_CHAN)
TOP_FILES = $(RTL_COMMON) $(RTL_CHAN) $(RTL_TOP)

FLOW_SCRIPTS = flow/common.tcl
LEVELS = frl_chan frl_cluster

export PLATFORM_DIR TECH_LEF SC_LEF
export LIBS_SLOW = $(LIBS_SLOW_LVT) $(LIBS_SLOW_SLVT)
export LIBS_TYPICAL LIBS_FAST

.PHONY: all chan cluster abstract_frl_chan check_floorplan check_floorplan_frl_chan check_floorplan_frl_cluster bumps clean_chan clean_cluster FORCE
.PHONY: $(foreach level,$(LEVELS),synth_$(level) floorplan_$(level) pdn_$(level) place_$(level))
all: place_frl_chan place_frl_cluster
chan: place_frl_chan
cluster: place_frl_cluster

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hash of its files and settings changes,
# so a stage reruns on a change of content, never of a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; echo '$(TOOL_VERSIONS)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Channel partition

CHAN = $(BUILD)/frl_chan

$(CHAN)/synth.inputs: FORCE
	$(call stamp,$(CHAN_FILES) constraints/frl_chan.sdc $(SYNTH_SCRIPT),$(SYNTH_LEAK_PRICE) $(CHAN_FILES))

$(CHAN)/synth.done: $(CHAN)/synth.inputs
	@echo "synth: frl_chan"
	SYNTH_TOP=frl_chan SYNTH_OUT_DIR=$(CHAN) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS_LVT="$(LIBS_SLOW_LVT)" SYNTH_LIBS_SLVT="$(LIBS_SLOW_SLVT)" \
	SYNTH_LIBS_MACRO="$(foreach m,$(CHAN_MACROS),$(LIB_DIR)/$(m).lib)" \
	SYNTH_BLACKBOXES="" SYNTH_FILES="$(CHAN_FILES)" SYNTH_SDC=constraints/frl_chan.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) \
	$(SYNTH_RUN) 2>&1 | tee $(CHAN)/synth.log
	touch $@

$(CHAN)/floorplan.inputs: $(CHAN)/synth.done FORCE
	$(call stamp,$(CHAN)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/frl_chan.plan.tcl flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,floorplan)

$(CHAN)/pdn.inputs: $(CHAN)/floorplan.done FORCE
	$(call stamp,$(CHAN)/floorplan.odb flow/pdn.tcl flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS),pdn)

$(CHAN)/place.inputs: $(CHAN)/pdn.done FORCE
	$(call stamp,$(CHAN)/pdn.odb flow/place.tcl flow/image.tcl flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,place)

$(CHAN)/abstract.inputs: $(CHAN)/place.done FORCE
	$(call stamp,$(CHAN)/place.odb flow/abstract.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,abstract)

# Cluster top

TOP = $(BUILD)/frl_cluster
CHAN_VIEW_LIB = $(CHAN)/frl_chan_slow.lib
CHAN_VIEW_LEF = $(CHAN)/frl_chan.lef

$(TOP)/synth.inputs: $(CHAN)/abstract.done FORCE
	$(call stamp,$(TOP_FILES) constraints/frl_cluster.sdc $(SYNTH_SCRIPT) $(CHAN_VIEW_LIB),$(SYNTH_LEAK_PRICE) $(TOP_FILES))

$(TOP)/synth.done: $(TOP)/synth.inputs
	@echo "synth: frl_cluster"
	SYNTH_TOP=frl_cluster SYNTH_OUT_DIR=$(TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS_LVT="$(LIBS_SLOW_LVT)" SYNTH_LIBS_SLVT="$(LIBS_SLOW_SLVT)" \
	SYNTH_LIBS_MACRO="$(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(CHAN_VIEW_LIB)" \
	SYNTH_BLACKBOXES="frl_chan" SYNTH_FILES="$(TOP_FILES)" SYNTH_SDC=constraints/frl_cluster.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) \
	$(SYNTH_RUN) 2>&1 | tee $(TOP)/synth.log
	touch $@

$(TOP)/floorplan.inputs: $(TOP)/synth.done FORCE
	$(call stamp,$(TOP)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/frl_cluster.plan.tcl flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_cluster.sdc $(CHAN_VIEW_LEF) $(CHAN_VIEW_LIB),floorplan)

$(TOP)/pdn.inputs: $(TOP)/floorplan.done FORCE
	$(call stamp,$(TOP)/floorplan.odb flow/pdn.tcl flow/frl_cluster.grid.tcl flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS),pdn)

$(TOP)/place.inputs: $(TOP)/pdn.done FORCE
	$(call stamp,$(TOP)/pdn.odb flow/place.tcl flow/image.tcl flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_cluster.sdc,place)

# Layout stages of either level
# A stage runs the router on its own script, with the level's settings read
# from flow/LEVEL.cfg.tcl, and leaves a database, a DEF and a log.
$(BUILD)/%/floorplan.done: $(BUILD)/%/floorplan.inputs
	@echo "floorplan: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) $(PNR_RUN) -log $(BUILD)/$*/floorplan.log flow/floorplan.tcl
	touch $@

$(BUILD)/%/pdn.done: $(BUILD)/%/pdn.inputs
	@echo "pdn: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) $(PNR_RUN) -log $(BUILD)/$*/pdn.log flow/pdn.tcl
	touch $@

$(BUILD)/%/place.done: $(BUILD)/%/place.inputs
	@echo "place: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) $(PNR_RUN) -log $(BUILD)/$*/place.log flow/place.tcl
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) $(IMAGE_RUN) flow/image.tcl > $(BUILD)/$*/image.log 2>&1
	touch $@

# Write the partition's abstract, one corner a session
# Each corner gets a session of its own, since with several loaded the fast
# view takes the slow clock-to-output.
$(CHAN)/abstract.done: $(CHAN)/abstract.inputs
	@echo "abstract: frl_chan"
	FLOW_LEVEL=frl_chan BUILD_DIR=$(CHAN) VIEW_CORNER=slow SDC_NO_DRIVERS=1 $(PNR_RUN) -log $(CHAN)/abstract_slow.log flow/abstract.tcl
	FLOW_LEVEL=frl_chan BUILD_DIR=$(CHAN) VIEW_CORNER=typical SDC_NO_DRIVERS=1 $(PNR_RUN) -log $(CHAN)/abstract_typical.log flow/abstract.tcl
	FLOW_LEVEL=frl_chan BUILD_DIR=$(CHAN) VIEW_CORNER=fast SDC_NO_DRIVERS=1 $(PNR_RUN) -log $(CHAN)/abstract_fast.log flow/abstract.tcl
	touch $@

# Stage targets
synth_frl_chan: $(CHAN)/synth.done
floorplan_frl_chan: $(CHAN)/floorplan.done
pdn_frl_chan: $(CHAN)/pdn.done
place_frl_chan: $(CHAN)/place.done
abstract_frl_chan: $(CHAN)/abstract.done
synth_frl_cluster: $(TOP)/synth.done
floorplan_frl_cluster: $(TOP)/floorplan.done
pdn_frl_cluster: $(TOP)/pdn.done
place_frl_cluster: $(TOP)/place.done

# Hold the placed levels to the floorplan
check_floorplan_frl_chan: $(CHAN)/place.done
	python3 scripts/check_floorplan.py --build $(BUILD) frl_chan
check_floorplan_frl_cluster: $(TOP)/place.done
	python3 scripts/check_floorplan.py --build $(BUILD) frl_cluster
check_floorplan: check_floorplan_frl_chan check_floorplan_frl_cluster

# Regenerate the bump list
bumps:
	python3 scripts/bumps.py flow/frl_cluster.cfg.tcl flow/frl_cluster.bumps.csv

clean_chan:
	rm -rf $(CHAN)
clean_cluster:
	rm -rf $(TOP)

FORCE:
