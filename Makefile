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

# Layout views for the GDS merge
# The kit has no layout for its SRAMs, which stay black boxes in the GDS.
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
MACRO_LEFS_frl_chan = $(foreach m,$(CHAN_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LEFS_frl_cluster = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(BUILD)/frl_chan/frl_chan.lef
MACRO_GDS_frl_chan =
MACRO_GDS_frl_cluster = $(BUILD)/frl_chan/final.gds

# Sources
RTL_COMMON ?= rtl/common/frl_pkg.sv $(filter-out rtl/common/frl_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_CHAN ?= $(sort $(wildcard rtl/chan/*.sv))
RTL_TOP ?= $(sort $(wildcard rtl/top/*.sv))
CHAN_FILES = $(RTL_COMMON) $(RTL_CHAN)
# The top's synthesis reads no RTL of the partition, whose timing view
# stands in its place (a second definition of frl_chan was a warning).
TOP_FILES = $(RTL_COMMON) $(RTL_TOP)

FLOW_SCRIPTS = flow/common.tcl $(PNR_HOOKS)
STAGE_SCRIPTS = flow/reports.tcl flow/image.tcl
# The top's eco times its wires over the partitions with the coupling bound
COUPLING_SCRIPTS = scripts/coupled_spef.py scripts/flat_timing.py
LEVELS = frl_chan frl_cluster

export PLATFORM_DIR TECH_LEF SC_LEF
export LIBS_SLOW = $(LIBS_SLOW_LVT) $(LIBS_SLOW_SLVT)
export LIBS_TYPICAL LIBS_FAST

.PHONY: all chan cluster abstract_frl_chan check_floorplan check_floorplan_frl_chan check_floorplan_frl_cluster bumps clean_chan clean_cluster FORCE
.PHONY: $(foreach level,$(LEVELS),synth_$(level) floorplan_$(level) pdn_$(level) place_$(level) scan_$(level) cts_$(level) groute_$(level) route_$(level) eco_$(level) final_$(level))
.PHONY: signoff_layout synth_frl_cluster_early ci picture signoff
all: signoff_layout
chan: final_frl_chan
cluster: final_frl_cluster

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

$(CHAN)/scan.inputs: $(CHAN)/place.done FORCE
	$(call stamp,$(CHAN)/place.odb flow/scan.tcl flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,scan)

$(CHAN)/cts.inputs: $(CHAN)/scan.done FORCE
	$(call stamp,$(CHAN)/scan.odb flow/cts.tcl $(STAGE_SCRIPTS) flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,cts)

$(CHAN)/groute.inputs: $(CHAN)/cts.done FORCE
	$(call stamp,$(CHAN)/cts.odb flow/groute.tcl $(STAGE_SCRIPTS) flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,groute)

$(CHAN)/route.inputs: $(CHAN)/groute.done FORCE
	$(call stamp,$(CHAN)/groute.odb flow/route.tcl flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS),route)

$(CHAN)/eco.inputs: $(CHAN)/route.done FORCE
	$(call stamp,$(CHAN)/route.odb flow/eco.tcl $(STAGE_SCRIPTS) flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,eco)

$(CHAN)/final.inputs: $(CHAN)/eco.done FORCE
	$(call stamp,$(CHAN)/eco.odb flow/final.tcl $(STAGE_SCRIPTS) scripts/gds_merge.py flow/frl_chan.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,final)

$(CHAN)/abstract.inputs: $(CHAN)/final.done FORCE
	$(call stamp,$(CHAN)/final.odb flow/abstract.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,abstract)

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

$(TOP)/scan.inputs: $(TOP)/place.done FORCE
	$(call stamp,$(TOP)/place.odb flow/scan.tcl $(CHAN)/scan_chains.tsv flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_cluster.sdc,scan)

$(TOP)/cts.inputs: $(TOP)/scan.done FORCE
	$(call stamp,$(TOP)/scan.odb flow/cts.tcl $(STAGE_SCRIPTS) $(CHAN)/final_clock_clk.txt flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_cluster.sdc,cts)

$(TOP)/groute.inputs: $(TOP)/cts.done FORCE
	$(call stamp,$(TOP)/cts.odb flow/groute.tcl $(STAGE_SCRIPTS) flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_cluster.sdc,groute)

$(TOP)/route.inputs: $(TOP)/groute.done FORCE
	$(call stamp,$(TOP)/groute.odb flow/route.tcl flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS),route)

$(TOP)/eco.inputs: $(TOP)/route.done FORCE
	$(call stamp,$(TOP)/route.odb flow/eco.tcl $(STAGE_SCRIPTS) $(COUPLING_SCRIPTS) flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_cluster.sdc,eco)

$(TOP)/final.inputs: $(TOP)/eco.done FORCE
	$(call stamp,$(TOP)/eco.odb flow/final.tcl $(STAGE_SCRIPTS) scripts/gds_merge.py $(CHAN)/final.gds flow/frl_cluster.cfg.tcl $(FLOW_SCRIPTS) constraints/frl_cluster.sdc,final)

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

# Stitch the scan chains after the first placement
$(BUILD)/%/scan.done: $(BUILD)/%/scan.inputs
	@echo "scan: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) $(PNR_RUN) -log $(BUILD)/$*/scan.log flow/scan.tcl
	touch $@

# Later stages repair and report at the slow and fast corners together
$(BUILD)/%/cts.done: $(BUILD)/%/cts.inputs
	@echo "cts: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) FLOW_CORNERS=1 $(PNR_RUN) -log $(BUILD)/$*/cts.log flow/cts.tcl
	touch $@

$(BUILD)/%/groute.done: $(BUILD)/%/groute.inputs
	@echo "groute: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) FLOW_CORNERS=1 $(PNR_RUN) -log $(BUILD)/$*/groute.log flow/groute.tcl
	touch $@

$(BUILD)/%/route.done: $(BUILD)/%/route.inputs
	@echo "route: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) FLOW_CORNERS=1 $(PNR_RUN) -log $(BUILD)/$*/route.log flow/route.tcl
	touch $@

# Repair the last misses on the routed top
$(BUILD)/%/eco.done: $(BUILD)/%/eco.inputs
	@echo "eco: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) FLOW_CORNERS=1 $(PNR_RUN) -log $(BUILD)/$*/eco.log flow/eco.tcl
	touch $@

# Finish a level: database, DEF, netlist, timing, GDS and picture
$(BUILD)/%/final.done: $(BUILD)/%/final.inputs
	@echo "final: $*"
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) FLOW_CORNERS=1 $(PNR_RUN) -log $(BUILD)/$*/final.log flow/final.tcl
	python3 scripts/gds_merge.py --platform $(PLATFORM_DIR) --def $(BUILD)/$*/final.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$*) --gds $(CELL_GDS) $(MACRO_GDS_$*) \
	  --out $(BUILD)/$*/final.gds 2>&1 | tee $(BUILD)/$*/gds.log
	FLOW_LEVEL=$* BUILD_DIR=$(BUILD)/$* CHAN_DIR=$(CHAN) IMAGE_STAGE=final $(IMAGE_RUN) flow/image.tcl > $(BUILD)/$*/image_final.log 2>&1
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

# Early partition view and top synthesis
# The top's constraints are checked in CI on a netlist synthesized against a
# view of the placed partition, before the partition is routed.
CHAN_EARLY = $(CHAN)/early
TOP_EARLY = $(BUILD)/frl_cluster_early

$(CHAN_EARLY)/view.inputs: $(CHAN)/place.done FORCE
	$(call stamp,$(CHAN)/place.odb flow/abstract.tcl $(FLOW_SCRIPTS) constraints/frl_chan.sdc,early view)

$(CHAN_EARLY)/view.done: $(CHAN_EARLY)/view.inputs
	@echo "early view: frl_chan"
	mkdir -p $(CHAN_EARLY)
	for corner in slow typical fast; do \
	  FLOW_LEVEL=frl_chan BUILD_DIR=$(CHAN) VIEW_DIR=$(CHAN_EARLY) ABSTRACT_STAGE=place VIEW_CORNER=$$corner SDC_NO_DRIVERS=1 $(PNR_RUN) -log $(CHAN_EARLY)/abstract_$$corner.log flow/abstract.tcl; \
	done
	touch $@

$(TOP_EARLY)/synth.inputs: $(CHAN_EARLY)/view.done FORCE
	$(call stamp,$(TOP_FILES) constraints/frl_cluster.sdc $(SYNTH_SCRIPT) $(CHAN_EARLY)/frl_chan_slow.lib,$(SYNTH_LEAK_PRICE) $(TOP_FILES))

$(TOP_EARLY)/synth.done: $(TOP_EARLY)/synth.inputs
	@echo "synth: frl_cluster against the early view"
	SYNTH_TOP=frl_cluster SYNTH_OUT_DIR=$(TOP_EARLY) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS_LVT="$(LIBS_SLOW_LVT)" SYNTH_LIBS_SLVT="$(LIBS_SLOW_SLVT)" \
	SYNTH_LIBS_MACRO="$(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(CHAN_EARLY)/frl_chan_slow.lib" \
	SYNTH_BLACKBOXES="frl_chan" SYNTH_FILES="$(TOP_FILES)" SYNTH_SDC=constraints/frl_cluster.sdc \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) \
	$(SYNTH_RUN) 2>&1 | tee $(TOP_EARLY)/synth.log
	touch $@

synth_frl_cluster_early: $(TOP_EARLY)/synth.done

# Hand-off views
# Each level's views are written into $(BUILD)/views/LEVEL from its final
# database. The partition's LEF and timing views are those of its abstract.
VIEWS = $(BUILD)/views
LIB_CORNERS = slow typical fast
SDC_MODES = func shift
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Name a level's views
# The kit's extraction rules hold one model, so each level has one SPEF.
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef $(LIB_CORNERS:%=_%.lib) .v _pg.v _rc0.spef $(SDC_MODES:%=_%.sdc))

# Write a level's netlists, SPEF and the constraints of each mode
define write_views
	FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CHAN_DIR=$(CHAN) VIEW_DIR=$(VIEWS)/$(1) VIEW_STEP=netlist VIEW_CORNERS=slow \
	  $(PNR_RUN) -log $(BUILD)/$(1)/views_netlist.log flow/views.tcl
	for mode in $(SDC_MODES); do \
	  FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CHAN_DIR=$(CHAN) VIEW_DIR=$(VIEWS)/$(1) VIEW_STEP=constraints VIEW_MODE=$$mode VIEW_CORNERS="slow fast" \
	    $(PNR_RUN) -log $(BUILD)/$(1)/views_$$mode.log flow/views.tcl; \
	done
endef

# List a level's views, and fail on one that is missing or empty
# The LEF must also give both supply pins, which the integration grid joins.
define list_views
	@status=0; \
	for file in $(call view_files,$(1)); do \
	  if [ -s $$file ]; then ls -sh $$file; else echo "views: $$file is missing or empty"; status=1; fi; \
	done; \
	for use in POWER GROUND; do \
	  grep -q "USE $$use ;" $(VIEWS)/$(1)/$(1).lef 2>/dev/null || { echo "views: $(VIEWS)/$(1)/$(1).lef has no $$use pin"; status=1; }; \
	done; \
	exit $$status
endef

$(CHAN)/views.inputs: $(CHAN)/final.done $(CHAN)/abstract.done FORCE
	$(call stamp,$(CHAN)/final.odb $(CHAN)/final.gds $(CHAN_VIEW_LEF) $(LIB_CORNERS:%=$(CHAN)/frl_chan_%.lib) flow/views.tcl flow/frl_chan.cfg.tcl constraints/frl_chan.sdc $(RCX_RULES),views)

$(CHAN)/views.done: $(CHAN)/views.inputs
	@echo "views: frl_chan"
	rm -rf $(VIEWS)/frl_chan
	mkdir -p $(VIEWS)/frl_chan
	cp $(CHAN)/final.gds $(VIEWS)/frl_chan/frl_chan.gds
	cp $(CHAN_VIEW_LEF) $(LIB_CORNERS:%=$(CHAN)/frl_chan_%.lib) $(VIEWS)/frl_chan/
	$(call write_views,frl_chan)
	touch $@

# Write the top's timing views, one corner a session, and its LEF
# As for the partition's abstract, the timing views are written without port
# drivers and with one corner loaded, since with several the fast view takes
# the slow clock-to-output. They read the SPEF that write_views leaves.
$(TOP)/views.inputs: $(TOP)/final.done $(CHAN)/abstract.done FORCE
	$(call stamp,$(TOP)/final.odb $(TOP)/final.gds $(CHAN_VIEW_LEF) $(LIB_CORNERS:%=$(CHAN)/frl_chan_%.lib) flow/views.tcl flow/frl_cluster.cfg.tcl constraints/frl_cluster.sdc $(RCX_RULES),views)

$(TOP)/views.done: $(TOP)/views.inputs
	@echo "views: frl_cluster"
	rm -rf $(VIEWS)/frl_cluster
	mkdir -p $(VIEWS)/frl_cluster
	cp $(TOP)/final.gds $(VIEWS)/frl_cluster/frl_cluster.gds
	$(call write_views,frl_cluster)
	for corner in $(LIB_CORNERS); do \
	  FLOW_LEVEL=frl_cluster BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) VIEW_DIR=$(VIEWS)/frl_cluster VIEW_STEP=timing VIEW_CORNERS=$$corner SDC_NO_DRIVERS=1 \
	    $(PNR_RUN) -log $(TOP)/views_$$corner.log flow/views.tcl; \
	done
	touch $@

.PHONY: views views_frl_chan views_frl_cluster
views_frl_chan: $(CHAN)/views.done
	$(call list_views,frl_chan)
views_frl_cluster: $(TOP)/views.done
	$(call list_views,frl_cluster)
views: views_frl_chan views_frl_cluster

# Whole sign-off of both levels with the project's own scripts
# The sign-off command runs on the partition and then on the top, whose
# levels check needs the partition's run to have judged the same GDS, and
# records their figures in runs/signoff.csv. Every own check runs even when an earlier one
# fails, and the target fails if any did.
SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_CHAN_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 10
signoff: signoff_layout
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/frl_chan.toml --record -j $(SIGNOFF_TOP_JOBS) > $(SIGNOFF_LOGS)/frl_chan.log 2>&1 || status=1; \
	signoff run signoff/frl_cluster.toml --record -j $(SIGNOFF_TOP_JOBS) > $(SIGNOFF_LOGS)/frl_cluster.log 2>&1 || status=1; \
	tail -n 40 $(SIGNOFF_LOGS)/frl_chan.log $(SIGNOFF_LOGS)/frl_cluster.log; \
	$(MAKE) --no-print-directory -k check_scan check_corridor || status=1; \
	python3 scripts/check_levels.py $(BUILD) || status=1; \
	python3 scripts/flat_timing.py $(BUILD) --work $(BUILD)/flat_timing || status=1; \
	python3 scripts/flat_ir.py $(BUILD) --partition-power $(BUILD)/signoff/frl_chan/power/instances.tsv --top-power $(BUILD)/signoff/frl_cluster/power/instances.tsv --maps $(BUILD)/flat_ir || status=1; \
	python3 scripts/ir_maps.py $(BUILD)/signoff/frl_chan/ir --limit 0.5 --prefix $(BUILD)/ir_maps/frl_chan || status=1; \
	python3 scripts/ir_maps.py $(BUILD)/signoff/frl_cluster/ir --limit 1.9 --prefix $(BUILD)/ir_maps/frl_cluster || status=1; \
	python3 scripts/scan_shift.py $(BUILD) --level frl_chan || status=1; \
	python3 scripts/scan_shift.py $(BUILD) --level frl_cluster || status=1; \
	bash tools/reset_xcheck.sh || status=1; \
	bash tools/equivalence.sh frl_chan $(BUILD)/frl_chan/final.v || status=1; \
	bash tools/equivalence.sh frl_cluster $(BUILD)/frl_cluster/final.v || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# README picture of the routed top
picture: $(TOP)/final.done
	FLOW_LEVEL=frl_cluster BUILD_DIR=$(TOP) CHAN_DIR=$(CHAN) IMAGE_STAGE=final IMAGE_WIDTH=540 IMAGE_OUT=doc/images/frl_cluster.png $(IMAGE_RUN) flow/image.tcl

# Continuous integration
ci:
	bash scripts/ci.sh
scan_frl_chan: $(CHAN)/scan.done
cts_frl_chan: $(CHAN)/cts.done
groute_frl_chan: $(CHAN)/groute.done
route_frl_chan: $(CHAN)/route.done
eco_frl_chan: $(CHAN)/eco.done
final_frl_chan: $(CHAN)/final.done
synth_frl_cluster: $(TOP)/synth.done
floorplan_frl_cluster: $(TOP)/floorplan.done
pdn_frl_cluster: $(TOP)/pdn.done
place_frl_cluster: $(TOP)/place.done
scan_frl_cluster: $(TOP)/scan.done
cts_frl_cluster: $(TOP)/cts.done
groute_frl_cluster: $(TOP)/groute.done
route_frl_cluster: $(TOP)/route.done
eco_frl_cluster: $(TOP)/eco.done
final_frl_cluster: $(TOP)/final.done

# Build both levels to GDS, the partition and its views first
signoff_layout: $(CHAN)/final.done $(CHAN)/abstract.done $(TOP)/final.done

# Placed setup of the partition in each mode, at the slow corner
.PHONY: mode_timing_frl_chan
mode_timing_frl_chan: $(CHAN)/scan.done
	for mode in $(SDC_MODES); do \
	  FLOW_LEVEL=frl_chan BUILD_DIR=$(CHAN) MODE_TIMING_STAGE=scan MODE_TIMING_MODE=$$mode \
	    $(PNR_RUN) -log $(CHAN)/scan_timing_$$mode.log flow/mode_timing.tcl; \
	done

# Workload power by category, unit and threshold voltage
# Both levels are read from their sign-off runs, and the top counts each
# partition with the partition's own split. For release 1.1's build, set
# POWER_CHAN=frl_chan_bist and POWER_TOP=frl_cluster_bist.
POWER_SPLIT_DIR ?= $(BUILD)/power_split
POWER_CHAN ?= frl_chan
POWER_TOP ?= frl_cluster
.PHONY: power_split
power_split:
	mkdir -p $(POWER_SPLIT_DIR)
	for name in $(POWER_CHAN) $(POWER_TOP); do \
	  POWER_RUN=$(abspath $(BUILD))/signoff/$$name POWER_TSV=$(abspath $(POWER_SPLIT_DIR))/$$name.tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -threads $(PNR_THREADS) -exit scripts/power_split.tcl \
	    > $(POWER_SPLIT_DIR)/$$name.log 2>&1 || { tail -n 5 $(POWER_SPLIT_DIR)/$$name.log; exit 1; }; \
	done
	python3 scripts/power_split.py \
	  --partition $(POWER_SPLIT_DIR)/$(POWER_CHAN).tsv $(BUILD)/signoff/$(POWER_CHAN)/report.json signoff/$(POWER_CHAN).limits.toml \
	  --top $(POWER_SPLIT_DIR)/$(POWER_TOP).tsv $(BUILD)/signoff/$(POWER_TOP)/report.json signoff/$(POWER_TOP).limits.toml \
	  --tables $(POWER_SPLIT_DIR)/tables.rst

# Hold the placed levels to the floorplan
check_floorplan_frl_chan: $(CHAN)/place.done
	python3 scripts/check_floorplan.py --build $(BUILD) frl_chan
check_floorplan_frl_cluster: $(TOP)/place.done
	python3 scripts/check_floorplan.py --build $(BUILD) frl_cluster
check_floorplan: check_floorplan_frl_chan check_floorplan_frl_cluster

# Hold the final netlists to their scan chain files
.PHONY: check_scan check_scan_frl_chan check_scan_frl_cluster
check_scan_frl_chan: $(CHAN)/final.done
	python3 scripts/check_scan.py --build $(BUILD) frl_chan
check_scan_frl_cluster: $(TOP)/final.done
	python3 scripts/check_scan.py --build $(BUILD) frl_cluster
check_scan: check_scan_frl_chan check_scan_frl_cluster

# Hold the neighbour bus to its corridor over the partitions
.PHONY: check_corridor
check_corridor: $(TOP)/final.done
	@test -f $(TOP)/final_corridor.txt || { echo "check_corridor: $(TOP)/final_corridor.txt is missing"; exit 1; }
	@awk -F'\t' '$$1 == "faults" { found = 1; if ($$2 > 0) { print "check_corridor: FAIL, " $$2 " bus wires over the partitions outside the corridor"; exit 1 } print "check_corridor: pass" } END { if (!found) { print "check_corridor: no fault count"; exit 1 } }' $(TOP)/final_corridor.txt

# Regenerate the bump list
bumps:
	python3 scripts/bumps.py flow/frl_cluster.cfg.tcl flow/frl_cluster.bumps.csv --sources signoff/frl_cluster.sources.toml

clean_chan:
	rm -rf $(CHAN)
clean_cluster:
	rm -rf $(TOP)

FORCE:
