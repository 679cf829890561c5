# xcorr_chip build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Machine
THREADS := 8

# Design
BUILD ?= build/xcorr_chip
LAGS ?= 6
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# Synthesis
CORE_PERIOD_NS := 8.51

# Floorplan
CORE_UTILIZATION := 0.52
# Fixed at RTL freeze: 52% of the frozen scan netlist, rounded to the 30.24 um
# grid (51.28%, make check-outline)
CORE_SIDE ?= 2086.56
MACRO_HALO := 20
CHANNEL_LIMIT := 150

# Placement
PLACE_DENSITY := 0.60
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5

# Routing
# Placement and the clock tree estimate wires on Metal2 to Metal5. Routing
# also opens TopMetal1, the only vertical layer over the SRAMs.
ROUTE_TOP_LAYER := TopMetal1
# Spacing of a non-default rule on every clock net, Metal2 to Metal5, in um;
# 0 routes the clock nets at minimum spacing. Double spacing (0.42) cut the
# coupling on the clock wires, but the global router's incremental route
# after repair then dropped the rule net by net without ending (GRT-0273,
# run D1) and the first detailed routing pass gave 67,408 violations in
# 33 minutes (X10), so it is off.
CLOCK_SPACING ?= 0

# Clock tree
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUFFER_DISTANCE := 100
HOLD_MARGIN := 0.03

# Clock skew ECO
# Spread of core_clk arrivals at slow that the skew stage aims for, in ns,
# under the target of 0.6 (flow/skew.tcl), and its largest number of rounds
SKEW_WINDOW := 0.5
SKEW_ROUNDS := 4
# Time limit of one round in seconds; a round that reaches it is stopped and
# not kept (run N's round took 26 minutes on 8 threads)
SKEW_ROUND_LIMIT := 3600

export TMPDIR := /tmp
export BUILD LAGS RTL_FILES SDC_FUNC SDC_SHIFT CORE_PERIOD_NS CORE_UTILIZATION CORE_SIDE \
  MACRO_HALO CHANNEL_LIMIT PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TOP_LAYER CLOCK_SPACING \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE HOLD_MARGIN SKEW_WINDOW SKEW_ROUNDS SKEW_ROUND_LIMIT

OPENROAD := openroad -exit -no_init -threads $(THREADS)
LOGS := $(BUILD)/logs

.PHONY: all synth floorplan pdn place cts route eco-repair eco mend-drc skew ci-place check-floorplan check-outline clean FORCE
all: skew

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/routed.odb
eco-repair: $(BUILD)/eco_repair.odb
eco: $(BUILD)/eco.odb
mend-drc: $(BUILD)/mended.odb
skew: $(BUILD)/final.odb

$(LOGS):
	mkdir -p $@

# Stage inputs by content
# A stage reruns only when the hash of its scripts, inputs and settings
# changes, whatever the files' dates.
define inputs
	@{ sha256sum $(1); env | { grep -E '^($(2))=' || true; } | sort; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(BUILD)/synth.inputs: FORCE | $(LOGS)
	$(call inputs,flow/synth.tcl flow/abc.script flow/platform.tcl $(RTL_FILES),LAGS|RTL_FILES|CORE_PERIOD_NS)

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE | $(LOGS)
	$(call inputs,flow/floorplan.tcl flow/scan_replace.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,CORE_UTILIZATION|CORE_SIDE|MACRO_HALO|CHANNEL_LIMIT)

$(BUILD)/pdn.inputs: $(BUILD)/floorplan.odb FORCE | $(LOGS)
	$(call inputs,flow/pdn.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,)

$(BUILD)/place.inputs: $(BUILD)/pdn.odb FORCE | $(LOGS)
	$(call inputs,flow/place.tcl flow/wire_rc.tcl flow/scan_stitch.tcl flow/lanes.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,MACRO_HALO|PLACE_DENSITY|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)

$(BUILD)/cts.inputs: $(BUILD)/place.odb FORCE | $(LOGS)
	$(call inputs,flow/cts.tcl flow/wire_rc.tcl flow/clock_balance.tcl flow/lane_delays.tcl flow/lanes.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,CTS_CLUSTER_SIZE|CTS_CLUSTER_DIAMETER|CTS_BUFFER_DISTANCE|HOLD_MARGIN|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)

$(BUILD)/route.inputs: $(BUILD)/cts.odb FORCE | $(LOGS)
	$(call inputs,flow/route.tcl flow/wire_rc.tcl flow/clock_balance.tcl flow/clock_measure.tcl flow/lanes.tcl flow/lane_delays.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,MIN_ROUTING_LAYER|ROUTE_TOP_LAYER|CLOCK_SPACING)

$(BUILD)/eco_repair.inputs: $(BUILD)/routed.odb FORCE | $(LOGS)
	$(call inputs,flow/eco.tcl flow/wire_rc.tcl flow/lanes.tcl flow/lane_delays.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,MACRO_HALO|HOLD_MARGIN|MIN_ROUTING_LAYER|ROUTE_TOP_LAYER)

$(BUILD)/eco.inputs: $(BUILD)/eco_repair.odb FORCE | $(LOGS)
	$(call inputs,flow/eco.tcl flow/wire_rc.tcl flow/lanes.tcl flow/lane_delays.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,MACRO_HALO|HOLD_MARGIN|MIN_ROUTING_LAYER|ROUTE_TOP_LAYER)

$(BUILD)/mend_drc.inputs: $(BUILD)/eco.odb FORCE | $(LOGS)
	$(call inputs,flow/mend_drc.tcl flow/eco.tcl flow/wire_rc.tcl flow/lane_delays.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,MACRO_HALO|MIN_ROUTING_LAYER|ROUTE_TOP_LAYER)

$(BUILD)/skew.inputs: $(BUILD)/mended.odb FORCE | $(LOGS)
	$(call inputs,flow/skew.tcl flow/eco.tcl flow/wire_rc.tcl flow/lanes.tcl flow/lane_delays.tcl flow/views.tcl flow/platform.tcl $(SDC_FUNC) $<,MACRO_HALO|SKEW_WINDOW|SKEW_ROUNDS|SKEW_ROUND_LIMIT|HOLD_MARGIN|MIN_ROUTING_LAYER|ROUTE_TOP_LAYER)

# Run a stage with its log and time
define run_stage
	@echo "$(1): start"
	@start=$$(date +%s); \
	  if $(2) > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s, log in $(LOGS)/$(1).log"; \
	  else \
	    tail -5 $(LOGS)/$(1).log; echo "$(1): failed after $$(( $$(date +%s) - start )) s, log in $(LOGS)/$(1).log"; exit 1; \
	  fi
endef

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_stage,synth,yosys -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run_stage,place,STOP_AFTER= $(OPENROAD) flow/place.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/routed.odb: $(BUILD)/route.inputs
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# The ECO runs in two sessions: repair rounds, then the long-wire round,
# antenna repair and mending from the saved database (flow/eco.tcl)
$(BUILD)/eco_repair.odb: $(BUILD)/eco_repair.inputs
	$(call run_stage,eco_repair,ECO_PART=repair $(OPENROAD) flow/eco.tcl)

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run_stage,eco,ECO_PART=antenna $(OPENROAD) flow/eco.tcl)

# Mend the detailed router's last violations (flow/mend_drc.tcl)
$(BUILD)/mended.odb: $(BUILD)/mend_drc.inputs
	$(call run_stage,mend_drc,$(OPENROAD) flow/mend_drc.tcl)

# Mend the core_clk skew on the extracted routes, in rounds (flow/skew.tcl)
$(BUILD)/final.odb: $(BUILD)/skew.inputs
	$(call run_stage,skew,$(OPENROAD) flow/skew.tcl)

# Run through global placement and check
ci-place: $(BUILD)/place.inputs
	$(call run_stage,ci-place,STOP_AFTER=global $(OPENROAD) flow/place.tcl)
	python3 scripts/check_floorplan.py --scan --odb $(BUILD)/global.odb

check-floorplan: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --scan --odb $<

# Cells and macros of the scan netlist over the frozen core
check-outline: $(BUILD)/floorplan.odb
	python3 scripts/utilization.py --floorplan --odb $< --target $(CORE_UTILIZATION) --tolerance 0.01

clean:
	rm -rf $(BUILD)

# Finishing and project checks
-include flow/finish.mk flow/checks.mk

-include ci.mk
