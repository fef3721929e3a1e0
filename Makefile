# icic build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
# The base build folder, also when BUILD names the ECO's
BASE_BUILD := build/flow
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -python -no_init -exit
SIGNOFF_CONFIG ?= signoff/icic.toml
DESIGN_JSON ?= design.json
export ICIC_DESIGN := $(DESIGN_JSON)
export ICIC_BUILD_DIR = $(BUILD)

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json 2>/dev/null)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl
SDC_FILES := $(wildcard constraints/*.sdc)
PERIODS := 8.51 8.196

.PHONY: synth floorplan pdn place cts diodes groute route post-route final gds views views-check views-check-fault eco eco-gds eco-views base-gds base-views lef-compare clock-report cell-count prove-input touched touched-fault check-layout signoff layout-picture scan-sim scan-sim-fault reset-x-sim reset-x-sim-fault timing early check-floorplan check-floorplan-fault check-flow-faults picture ci-flow clean-flow

# The ISDB-T pilot sequence of release 1.0, for the bench's fault run
# The file is replaced only when its content changes.
RELEASE_1_0 := build/release_1_0
RELEASE_1_0_RTL_FILES := $(filter-out rtl/icic_pilot.sv,$(RTL_FILES)) $(RELEASE_1_0)/rtl/icic_pilot.sv
$(RELEASE_1_0)/rtl/icic_pilot.sv: rtl/icic_pilot.sv eco/pilot_sequence.patch eco/release_1_0.sha256
	@mkdir -p $(@D)
	patch -s -R -p1 -o - rtl/icic_pilot.sv < eco/pilot_sequence.patch > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
	sha256sum -c eco/release_1_0.sha256

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(LOGS)
	TMPDIR=/tmp yosys -q -c flow/synth.tcl -l $(LOGS)/synth.log

# Floorplan, power grid and placement
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(BUILD)/4_2_resized.odb: $(BUILD)/3_pdn.odb flow/place.tcl flow/stitch.tcl flow/checks.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD)/4_place.odb: $(BUILD)/4_2_resized.odb flow/repair.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/repair.log

# Clock trees, macro clock branch and timing repair after the trees
cts: $(BUILD)/5_3_cts_repair.odb

$(BUILD)/5_1_cts.odb: $(BUILD)/4_place.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1

$(BUILD)/5_2_macro_clock.odb: $(BUILD)/5_1_cts.odb flow/macro_clock.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(OPENROAD) flow/macro_clock.tcl 2>&1 | tee $(LOGS)/macro_clock.log | grep -E '^(cts|check):'

$(BUILD)/5_3_cts_repair.odb: $(BUILD)/5_2_macro_clock.odb flow/cts_repair.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/cts_repair.log | grep -E '^(repair|check):|Design area'

# Antenna diodes beside the macros' pins, before global routing
diodes: $(BUILD)/5_3_diodes.odb

$(BUILD)/5_3_diodes.odb: $(BUILD)/5_3_cts_repair.odb flow/place_diodes.tcl flow/diodes.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/place_diodes.tcl 2>&1 | tee $(LOGS)/place_diodes.log | grep -E '^(diodes|check):|Design area'

# Global and detailed routing, fill and the final database
groute: $(BUILD)/5_4_groute.odb
route: $(BUILD)/6_1_route.odb
post-route: $(BUILD)/6_3_electrical.odb
final: $(BUILD)/6_final.odb

$(BUILD)/5_4_groute.odb: $(BUILD)/5_3_diodes.odb flow/groute.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(OPENROAD) flow/groute.tcl > $(LOGS)/groute.log 2>&1
	grep -E '^(groute|check|diodes|repair|antennas):|GRT-0101|ANT-0002|overflow' $(LOGS)/groute.log | tail -20

$(BUILD)/6_1_route.odb: $(BUILD)/5_4_groute.odb flow/route.tcl flow/diodes.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1
	grep -E '^antennas:|DRT-0199|Number of violations|ANT-0002' $(LOGS)/route.log | tail -8

# Three rounds, each on a fresh extraction of the round before; the first
# two also balance the clock branches on it (flow/clock_balance.tcl)
POST_ROUTE_ROUND = \
	STAGE=$(2) SPEF=$(BUILD)/reports/$(2).spef $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_$(2).log 2>&1 && \
	ROUND=$(1) BALANCE=$(5) INPUT_STAGE=$(2) GUIDES=$(BUILD)/$(3).guide SPEF=$(BUILD)/reports/$(2).spef \
	  OUTPUT_STAGE=$(4) REPAIR_GUIDES=$(BUILD)/$(6).guide \
	  $(OPENROAD) flow/post_route.tcl > $(LOGS)/post_route_$(1).log 2>&1; \
	status=$$?; grep -E '^(post_route|route|check|clock_balance|diodes|antennas):|Number of violations|ANT-0002' $(LOGS)/post_route_$(1).log | grep -vE 'clock_balance: .* (late|early) by' | tail -10; \
	exit $$status
$(BUILD)/6_2_post_route.odb: $(BUILD)/6_1_route.odb flow/extract.tcl flow/post_route.tcl flow/clock_balance.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC_FILES)
	@$(call POST_ROUTE_ROUND,1,6_1_route,route,6_2_post_route_1,1,route_repair_1)
	@$(call POST_ROUTE_ROUND,2,6_2_post_route_1,route_repair_1,6_2_post_route_2,1,route_repair_2)
	@$(call POST_ROUTE_ROUND,3,6_2_post_route_2,route_repair_2,6_2_post_route,0,route_repair)

# One more round on a fresh extraction for the slew and capacitance misses
# that sizing left: their nets are buffered at the driver
$(BUILD)/6_3_electrical.odb: $(BUILD)/6_2_post_route.odb flow/extract.tcl flow/post_route_electrical.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC_FILES)
	STAGE=6_2_post_route SPEF=$(BUILD)/reports/6_2_post_route.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_6_2_post_route.log 2>&1
	INPUT_STAGE=6_2_post_route GUIDES=$(BUILD)/route_repair.guide SPEF=$(BUILD)/reports/6_2_post_route.spef \
	  OUTPUT_STAGE=6_3_electrical REPAIR_GUIDES=$(BUILD)/route_electrical.guide \
	  $(OPENROAD) flow/post_route_electrical.tcl > $(LOGS)/post_route_electrical.log 2>&1; \
	status=$$?; grep -E '^(electrical|route|check|diodes|antennas):|Number of violations|ANT-0002' $(LOGS)/post_route_electrical.log | tail -40; \
	exit $$status

$(BUILD)/6_final.odb: $(BUILD)/6_3_electrical.odb flow/finish.tcl flow/diodes.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log | grep -E '^(check|diodes):'

$(BUILD)/6_final.v $(BUILD)/6_final.def: $(BUILD)/6_final.odb ;
$(BUILD)/route_repair.guide: $(BUILD)/6_2_post_route.odb ;
$(BUILD)/route_electrical.guide: $(BUILD)/6_3_electrical.odb ;
$(BUILD)/reports/scan_chains.txt: $(BUILD)/4_2_resized.odb ;

# GDS from the final DEF and the kit's layouts
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/6_final.def $@ 2>&1 | tee $(LOGS)/stream_gds.log

# GDS, views and own checks of the base, which is the flow's own database
BASE := $(BASE_BUILD)
base-gds: gds
base-views: views views-check

# The abstract of the ECO revision against the base's: pins and outline stay
lef-compare: base-views eco-views
	@mkdir -p $(ECO)/reports
	if cmp -s $(BASE)/views/icic.lef $(ECO)/views/icic.lef; then \
	  echo "lef-compare: $(ECO)/views/icic.lef equals the base's abstract $(BASE)/views/icic.lef"; \
	else echo "lef-compare: FAIL $(ECO)/views/icic.lef differs from the base's abstract $(BASE)/views/icic.lef"; exit 1; fi \
	  | tee $(ECO)/reports/lef_compare.txt
	! grep -q FAIL $(ECO)/reports/lef_compare.txt

# Hand-off views: LEF, netlist, and SPEF and Liberty per corner, SDC per mode
# One extraction serves every corner, scaled in its header as sign-off does.
# Each timing model and each SDC is written in a session of its own. The ECO
# revision uses the same recipe with BUILD=build/eco VIEW_PERIOD=8.196.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func scan_shift mbist
VIEW_PERIOD ?= $(firstword $(PERIODS))
VIEWS := $(BUILD)/views
views: $(VIEWS)/icic.lef $(VIEWS)/icic.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/icic_$(corner).spef $(VIEWS)/icic_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/icic_$(mode).sdc)

$(VIEWS)/icic.spef: $(BUILD)/6_final.odb flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS) $(LOGS)
	ICIC_BUILD_DIR=$(BUILD) DB=$(BUILD)/6_final.odb SPEF=$@ $(OPENROAD) flow/extract.tcl > $(LOGS)/views_extract.log 2>&1
	grep '^extract:' $(LOGS)/views_extract.log

$(VIEWS)/icic_slow.spef $(VIEWS)/icic_typ.spef $(VIEWS)/icic_fast.spef: $(VIEWS)/icic.spef ;

$(VIEWS)/icic_%.lib: $(VIEWS)/icic_%.spef $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl $(SDC_FILES)
	ICIC_BUILD_DIR=$(BUILD) VIEW=timing CORNER=$* VIEW_PERIOD=$(VIEW_PERIOD) $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1
	grep '^views:' $(LOGS)/views_$*.log

$(VIEWS)/icic.lef $(VIEWS)/icic.v &: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	ICIC_BUILD_DIR=$(BUILD) VIEW=abstract $(OPENROAD) flow/views.tcl > $(LOGS)/views_abstract.log 2>&1
	grep '^views:' $(LOGS)/views_abstract.log

$(VIEWS)/icic_%.sdc: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS) $(LOGS)
	ICIC_BUILD_DIR=$(BUILD) VIEW=sdc MODE=$* VIEW_PERIOD=$(VIEW_PERIOD) $(OPENROAD) flow/views.tcl > $(LOGS)/views_sdc_$*.log 2>&1
	grep '^views:' $(LOGS)/views_sdc_$*.log

# The views read back at every corner on a top with icic as a black box
VIEWS_TOP := $(BUILD)/views_check
$(VIEWS_TOP)/icic_chip.v $(VIEWS_TOP)/idle_ports.txt &: $(VIEWS)/icic.v scripts/views_wrapper.py
	@mkdir -p $(VIEWS_TOP)
	python3 scripts/views_wrapper.py $(VIEWS)/icic.v $(VIEWS_TOP)/icic_chip.v $(VIEWS_TOP)/idle_ports.txt

views-check: views $(VIEWS_TOP)/icic_chip.v scripts/views_check.tcl
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  ICIC_BUILD_DIR=$(BUILD) CORNER=$$corner $(OPENROAD) scripts/views_check.tcl > $(LOGS)/views_check_$$corner.log 2>&1 || status=1; \
	  grep '^views_check:' $(LOGS)/views_check_$$corner.log || status=1; \
	done; \
	exit $$status

# The same on copies of the views with one fault each: the slow model
# without carrier_out0_valid, the slow model without the arcs of mbist_mode,
# and the functional SDC holding mbist_mode by case analysis
views-check-fault: views $(VIEWS_TOP)/icic_chip.v scripts/views_check.tcl scripts/fault_liberty_pin.tcl
	for kind in pin arcs case; do \
	  ICIC_BUILD_DIR=$(BUILD) FAULT_KIND=$$kind FAULT_DIR=$(BUILD)/views_fault_$$kind $(OPENROAD) scripts/fault_liberty_pin.tcl \
	    > $(LOGS)/fault_liberty_$$kind.log 2>&1; \
	  grep '^fault_liberty_pin:' $(LOGS)/fault_liberty_$$kind.log || exit 1; \
	  if ICIC_BUILD_DIR=$(BUILD) CORNER=slow VIEWS_DIR=$(BUILD)/views_fault_$$kind \
	    $(OPENROAD) scripts/views_check.tcl > $(LOGS)/views_check_fault_$$kind.log 2>&1; then \
	    echo "views-check-fault: the check passed the $$kind fault"; exit 1; \
	  fi; \
	done
	grep -x 'views_check: output carrier_out0_valid is not timed' $(LOGS)/views_check_fault_pin.log
	grep -x 'views_check: input mbist_mode is not timed' $(LOGS)/views_check_fault_arcs.log
	grep -x 'views_check: input mbist_mode is held by case analysis but is not a scan strap' $(LOGS)/views_check_fault_case.log
	grep -h '^views_check: slow FAIL ' $(LOGS)/views_check_fault_{pin,arcs,case}.log
	@echo "views-check-fault: the check failed on the missing pin, the missing arcs and the held port, as it must"

# Clock skew and insertion delay at every corner, macros and port registers
# included, held to the clock budget of the specification
CLOCK_STAGE ?= 6_final
clock-report:
	status=0; \
	for corner in slow typ fast; do \
	  CORNER=$$corner STAGE=$(CLOCK_STAGE) $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^clock_report:' $(LOGS)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# Cells by kind at every stage, fill cells and macros apart
cell-count: $(BUILD)/6_final.odb scripts/cell_count.tcl
	$(OPENROAD) scripts/cell_count.tcl 2>&1 | tee $(LOGS)/cell_count.log | grep '^cell_count:'

# Timing ECO to 8.196 ns on the routed base, three rounds, each on a fresh
# extraction of the round before, with every mode timed before each round
# and after the last
ECO := build/eco
ECO_ROUNDS := 1 2 3
ECO_MODES := func mbist scan_shift
eco: $(ECO)/6_final.odb

define eco_timing
	pids=""; for mode in $(ECO_MODES); do \
	  MODE=$$mode LABEL="$(3)" DB=$(1) SPEF=$(2) REPORT=$(ECO)/reports/timing_$(4)_$$mode.rpt \
	    $(OPENROAD) eco/timing.tcl > $(ECO)/logs/timing_$(4)_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done; \
	for mode in $(ECO_MODES); do grep '^eco_timing:' $(ECO)/logs/timing_$(4)_$$mode.log; done
endef

ifneq ($(BUILD),$(ECO))
$(ECO)/6_final.odb: $(BASE)/6_final.odb $(BASE)/route_electrical.guide eco/round.tcl eco/timing.tcl flow/extract.tcl flow/diodes.tcl $(FLOW_COMMON) $(SDC_FILES)
	@mkdir -p $(ECO)/reports $(ECO)/logs
	input=$(BASE)/6_final.odb; guides=$(BASE)/route_electrical.guide; \
	for round in $(ECO_ROUNDS); do \
	  DB=$$input SPEF=$(ECO)/round_$$round.spef $(OPENROAD) flow/extract.tcl > $(ECO)/logs/extract_$$round.log 2>&1; \
	  $(call eco_timing,$$input,$(ECO)/round_$$round.spef,round $$round before,round_$${round}); \
	  ICIC_BUILD_DIR=$(ECO) ROUND=$$round ECO_DIR=$(ECO) ECO_INPUT=$$input ECO_GUIDES=$$guides ECO_SPEF=$(ECO)/round_$$round.spef \
	    ECO_OUTPUT=$(ECO)/round_$$round.odb $(OPENROAD) eco/round.tcl > $(ECO)/logs/round_$$round.log 2>&1; \
	  grep -E '^(eco|route|diodes|antennas):|Number of violations' $(ECO)/logs/round_$$round.log; \
	  input=$(ECO)/round_$$round.odb; guides=$(ECO)/round_$$round.guide; \
	done; \
	DB=$$input SPEF=$(ECO)/final.spef $(OPENROAD) flow/extract.tcl > $(ECO)/logs/extract_final.log 2>&1; \
	$(call eco_timing,$$input,$(ECO)/final.spef,after the last round,final); \
	cp $$input $@; cp $${input%.odb}.def $(ECO)/6_final.def; cp $${input%.odb}.v $(ECO)/6_final.v
	cp $(BASE)/reports/scan_chains.txt $(ECO)/reports/scan_chains.txt

$(ECO)/6_final.v $(ECO)/6_final.def $(ECO)/reports/scan_chains.txt: $(ECO)/6_final.odb ;
endif

# GDS, views and own checks of the ECO revision
# The same recipes run with the ECO folder as the build folder; the ECO
# database is taken as made, so that make does not rebuild the flow there.
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO) VIEW_PERIOD=$(lastword $(PERIODS)) -o $(ECO)/6_final.odb -o $(ECO)/reports/scan_chains.txt
eco-gds: $(ECO)/6_final.gds
eco-views: $(ECO)/reports/views_built.txt

# Instances that the ECO added, removed, resized or moved, against 4% of
# the base
touched: $(ECO)/6_final.odb scripts/touched_instances.tcl
	@mkdir -p $(ECO)/logs
	BASE_DB=$(BASE)/6_final.odb $(OPENROAD) scripts/touched_instances.tcl 2>&1 | tee $(ECO)/logs/touched.log | grep '^touched:'

# The same on a copy of the ECO database with one instance in 15 moved,
# registers and clock cells left out
touched-fault: $(ECO)/6_final.odb scripts/touched_instances.tcl eco/fault_touched.tcl
	@mkdir -p $(ECO)/fault $(LOGS)
	FAULT_INPUT=$(ECO)/6_final.odb FAULT_OUTPUT=$(ECO)/fault/moved.odb $(OPENROAD) eco/fault_touched.tcl > $(LOGS)/fault_touched.log 2>&1
	if BASE_DB=$(BASE)/6_final.odb ECO_DB=$(ECO)/fault/moved.odb TOUCHED_LIST=$(ECO)/fault/touched_instances.txt \
	  $(OPENROAD) scripts/touched_instances.tcl > $(LOGS)/touched_fault.log 2>&1; then \
	  echo "touched-fault: the check passed a database with one instance in 15 moved"; exit 1; \
	fi
	grep -x 'touched: FAIL' $(LOGS)/touched_fault.log
	! grep -E '^touched: FAIL (register|clock|macro)' $(LOGS)/touched_fault.log
	grep '^rewired ' $(ECO)/fault/touched_instances.txt
	@echo "touched-fault: the check failed on the moved instances and listed the swapped inputs, as it must"

# Full sign-off of both revisions: the flow from a clean checkout to GDS and
# the views, the command and the project's own checks on the base, then the
# 122 MHz ECO on the routed base and the same on its database. A failing
# check does not stop the others. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=
ECO_CONFIG ?= signoff/icic_eco.toml
OWN_CHECKS := clock-report check-layout macro-diodes macro-diodes-fault scan-sim scan-sim-fault reset-x-sim reset-x-sim-fault views-check views-check-fault
.PHONY: signoff-base signoff-eco signoff-compare
signoff:
	status=0; \
	for stage in signoff-base signoff-eco signoff-compare; do \
	  $(MAKE) --no-print-directory $$stage || { echo "signoff: $$stage failed"; status=1; }; \
	done; \
	exit $$status

signoff-base: base-gds base-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) layout-picture; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed on the base"; status=1; }; \
	done; \
	exit $$status

signoff-eco: eco-gds eco-views touched
	status=0; \
	$(MAKE) --no-print-directory touched-fault || { echo "signoff: touched-fault failed"; status=1; }; \
	signoff run $(ECO_CONFIG) -j 8 -D base_cells=$$(cat $(ECO)/base_cells.txt) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(ECO_MAKE) $$check || { echo "signoff: $$check failed on the ECO"; status=1; }; \
	done; \
	exit $$status

# The ECO revision's abstract against the base's
signoff-compare: lef-compare

# The kit's extra DRC rules on the delivered GDS of each revision
# They take about 50 minutes on this die, so they run outside make signoff,
# once on each GDS. The configuration is each revision's own with the extra
# rules switched on, written to the build folder; the results are in
# build/signoff/icic_extra_rules and build/signoff/icic_eco_extra_rules.
.PHONY: extra-drc eco-extra-drc
extra-drc: gds
	@mkdir -p build/extra_drc
	{ echo 'name = "icic_extra_rules"'; sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG); } > build/extra_drc/icic_extra_rules.toml
	grep -qx 'extra_rules = true' build/extra_drc/icic_extra_rules.toml
	signoff run build/extra_drc/icic_extra_rules.toml --only drc 2>&1 | tee build/extra_drc/icic.log

eco-extra-drc: eco-gds
	@mkdir -p build/extra_drc
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^name = "icic_eco"$$/name = "icic_eco_extra_rules"/' $(ECO_CONFIG) > build/extra_drc/icic_eco_extra_rules.toml
	grep -qx 'extra_rules = true' build/extra_drc/icic_eco_extra_rules.toml
	grep -qx 'name = "icic_eco_extra_rules"' build/extra_drc/icic_eco_extra_rules.toml
	signoff run build/extra_drc/icic_eco_extra_rules.toml --only drc -D base_cells=$$(cat $(ECO)/base_cells.txt) 2>&1 | tee build/extra_drc/icic_eco.log

# A diode of its own beside every macro input and every gate that a macro
# output drives, on the final database
.PHONY: macro-diodes macro-diodes-fault antenna-strict eco-antenna-strict
macro-diodes: $(BUILD)/6_final.odb scripts/check_diodes.tcl flow/diodes.tcl
	@mkdir -p $(LOGS)
	CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_diodes.tcl > $(LOGS)/macro_diodes.log 2>&1; \
	status=$$?; grep -E '^macro_diodes:' $(LOGS)/macro_diodes.log || status=1; exit $$status

# The same on a copy with the diode of one address pin removed
macro-diodes-fault: $(BUILD)/6_final.odb scripts/check_diodes.tcl scripts/fault_diode.tcl flow/diodes.tcl
	@mkdir -p $(LOGS) $(BUILD)/fault
	FAULT_INPUT=$(BUILD)/6_final.odb FAULT_OUTPUT=$(BUILD)/fault/diode_removed.odb \
	  $(OPENROAD) scripts/fault_diode.tcl > $(LOGS)/fault_diode.log 2>&1
	grep '^fault_diode:' $(LOGS)/fault_diode.log
	if CHECK_DB=$(BUILD)/fault/diode_removed.odb $(OPENROAD) scripts/check_diodes.tcl > $(LOGS)/macro_diodes_fault.log 2>&1; then \
	  echo "macro-diodes-fault: the check passed a pin without its diode"; exit 1; \
	fi
	grep -x 'macro_diodes: no diode within reach of u_pilot_store.u_pilot_ram_b0_k1.u_macro/A_ADDR\[4\]' $(LOGS)/macro_diodes_fault.log
	grep -x 'macro_diodes: FAIL' $(LOGS)/macro_diodes_fault.log
	@echo "macro-diodes-fault: the check failed on the pin without its diode, as it must"

# For each macro input with a macro diode, the lowest metal on which the
# routed wires join the diode to the pin: a report, which reads route wires
# only (scripts/diode_join_layers.py)
.PHONY: diode-join-layers
diode-join-layers: $(BUILD)/6_final.odb scripts/diode_join_layers.tcl scripts/diode_join_layers.py
	@mkdir -p $(LOGS) $(BUILD)/reports
	DB=$(BUILD)/6_final.odb DIODE_PINS=$(BUILD)/reports/diode_pins.txt $(OPENROAD) scripts/diode_join_layers.tcl > $(LOGS)/diode_join_layers.log 2>&1
	python3 scripts/diode_join_layers.py $(BUILD)/6_final.def $(BUILD)/reports/diode_pins.txt | tee $(BUILD)/reports/diode_join_layers.txt

# The kit's antenna rules read strictly on each revision's GDS: a driver or
# a diode counts only from the layer that joins it, and the metal and gates
# inside the macros count. The deck is a run-time copy of the kit's, written
# to the build folder by scripts/strict_antenna.sh. It takes more than half
# an hour, so it runs outside make signoff, once on each GDS.
antenna-strict: gds scripts/strict_antenna.sh scripts/antenna_report.py
	scripts/strict_antenna.sh $(BUILD)/6_final.gds build/antenna_strict/icic

eco-antenna-strict: eco-gds scripts/strict_antenna.sh scripts/antenna_report.py
	scripts/strict_antenna.sh $(ECO)/6_final.gds build/antenna_strict/icic_eco

# The same reading on three small layouts: a gate under a Metal3 plate at a
# ratio of about 319 must fail bare, pass with a diode joined on Metal1, and
# fail with the diode joined only through Metal4
ANTENNA_FAULT := build/antenna_strict/fault
.PHONY: antenna-strict-fault
antenna-strict-fault: scripts/strict_antenna.sh scripts/antenna_report.py scripts/antenna_fault_gds.py
	$(PYTHON_EXE) scripts/antenna_fault_gds.py $(ANTENNA_FAULT)
	if scripts/strict_antenna.sh $(ANTENNA_FAULT)/bare.gds $(ANTENNA_FAULT)/bare > $(ANTENNA_FAULT)/bare.log 2>&1; then \
	  echo "antenna-strict-fault: the run passed a gate with no diode"; exit 1; fi
	grep -E '^antenna_strict: Ant.b_Metal3 at .* ratio 318.8$$' $(ANTENNA_FAULT)/bare.log
	scripts/strict_antenna.sh $(ANTENNA_FAULT)/diode.gds $(ANTENNA_FAULT)/diode > $(ANTENNA_FAULT)/diode.log 2>&1 \
	  || { echo "antenna-strict-fault: the run failed a gate with a diode joined on Metal1"; cat $(ANTENNA_FAULT)/diode.log; exit 1; }
	grep -x 'antenna_strict: PASS' $(ANTENNA_FAULT)/diode.log
	if scripts/strict_antenna.sh $(ANTENNA_FAULT)/high.gds $(ANTENNA_FAULT)/high > $(ANTENNA_FAULT)/high.log 2>&1; then \
	  echo "antenna-strict-fault: the run passed a gate whose diode is joined only through Metal4"; exit 1; fi
	grep -E '^antenna_strict: Ant.b_Metal3 at .* ratio 318.8$$' $(ANTENNA_FAULT)/high.log
	@echo "antenna-strict-fault: the run failed both gates without a diode on Metal3 and passed the one with it, as it must"

# Scan shift through every chain of the final netlist
scan-sim: $(BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt
	@mkdir -p $(LOGS)
	scripts/scan_shift_sim $(BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt 2>&1 | tee $(LOGS)/scan_sim.log

# The same on two flops exchanged in chain 3
scan-sim-fault: $(BUILD)/6_final.odb $(BUILD)/reports/scan_chains.txt
	@mkdir -p $(LOGS)
	FAULT_DB=$(BUILD)/6_final.odb SCAN_CHAINS=$(BUILD)/reports/scan_chains.txt FAULT_NETLIST=build/scan_sim/fault/scan_order.v \
	  $(OPENROAD) scripts/fault_scan_order.tcl > $(LOGS)/fault_scan_order.log 2>&1
	if SIM_DIR=build/scan_sim/shift_fault scripts/scan_shift_sim build/scan_sim/fault/scan_order.v $(BUILD)/reports/scan_chains.txt \
	  > $(LOGS)/scan_sim_fault.log 2>&1; then \
	  echo "scan-sim-fault: the simulation passed two exchanged flops"; exit 1; \
	fi
	grep '^chain 3 FAIL ' $(LOGS)/scan_sim_fault.log
	grep -E '^chain 3: position (100|600) is ' $(LOGS)/scan_sim_fault.log
	@echo "scan-sim-fault: the simulation failed on the exchanged flops, as it must"

# Control outputs after both resets, four-state
reset-x-sim: $(BUILD)/6_final.v
	@mkdir -p $(LOGS)
	scripts/reset_x_sim $(BUILD)/6_final.v $(BUILD)/reports/scan_chains.txt 2>&1 | tee $(LOGS)/reset_x_sim.log

# The same with the reset of mbist_done's flop tied high
reset-x-sim-fault: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	FAULT_DB=$(BUILD)/6_final.odb FAULT_NETLIST=build/scan_sim/fault/reset_tie.v \
	  $(OPENROAD) scripts/fault_reset_tie.tcl > $(LOGS)/fault_reset_tie.log 2>&1
	if SIM_DIR=build/scan_sim/reset_x_fault scripts/reset_x_sim build/scan_sim/fault/reset_tie.v > $(LOGS)/reset_x_sim_fault.log 2>&1; then \
	  echo "reset-x-sim-fault: the simulation passed a flop whose reset is tied off"; exit 1; \
	fi
	grep '^reset_x: unknown after reset: mbist_done$$' $(LOGS)/reset_x_sim_fault.log
	@echo "reset-x-sim-fault: the simulation failed on the flop whose reset is tied off, as it must"

# Timing after placement at both core periods
timing: $(BUILD)/4_place.odb
	pids=""; for period in $(PERIODS); do \
	  CORE_PERIOD=$$period $(OPENROAD) flow/timing.tcl > $(LOGS)/timing_$$period.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -hE '^(timing|limits):' $(LOGS)/timing_*.log; exit $$status

# Sign-off's early checks on the placed database
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb

# Floorplan and scan targets, and the same check on a rotated macro
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same targets on the routed database
# The floorplan and first placement are the base's, which the ECO keeps.
check-layout: $(BUILD)/6_final.odb
	CHECK_DB=$(BUILD)/6_final.odb CHECK_FLOORPLAN_DB=$(BASE_BUILD)/2_floorplan.odb CHECK_FIRST_DB=$(BASE_BUILD)/4_1_global_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_layout.log

check-floorplan-fault: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/rotate_macro.tcl > $(LOGS)/rotate_macro.log 2>&1
	if CHECK_DB=$(BUILD)/fault/4_place_rotated.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a rotated macro"; exit 1; \
	fi
	grep '^FAIL  u_coef_ram_b0 orientation R180' $(LOGS)/check_floorplan_fault.log
	@echo "check-floorplan-fault: the check failed on the rotated macro, as it must"
	$(OPENROAD) scripts/end_chain_on_sync.tcl > $(LOGS)/end_chain_on_sync.log 2>&1
	if CHECK_DB=$(BUILD)/fault/4_place_sync.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_sync.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a chain that ends on a synchronizer stage"; exit 1; \
	fi
	grep '^FAIL  .* synchronizer stages followed' $(LOGS)/check_floorplan_sync.log
	@echo "check-floorplan-fault: the check failed on the chain that ends on a synchronizer stage, as it must"

# Flow checks, each on a fault planted in a copy of the placed database
# Arguments: fault, check procedure, expected lines, constraints file.
define flow_fault
	@echo "check-flow-faults: planting $(1)"
	@rm -f $(BUILD)/fault/4_place_$(1).odb $(BUILD)/fault/$(1).sdc
	@start=$$(date +%s); \
	$(OPENROAD) scripts/fault_$(1).tcl > $(LOGS)/fault_$(1).log 2>&1; \
	if CHECK=$(2) CHECK_DB=$(BUILD)/fault/4_place_$(1).odb CHECK_SDC=$(4) \
	  $(OPENROAD) scripts/run_flow_check.tcl > $(LOGS)/check_$(1).log 2>&1; then \
	  echo "check-flow-faults: $(2) passed $(1)"; exit 1; \
	fi; \
	grep -E '$(3)' $(LOGS)/check_$(1).log || { echo "check-flow-faults: $(2) failed on $(1) without the expected lines"; exit 1; }; \
	echo "check-flow-faults: $(2) failed on $(1), as it must, in $$(( $$(date +%s) - start )) s"
endef

check-flow-faults: $(BUILD)/4_place.odb
	@mkdir -p $(LOGS) $(BUILD)/fault
	$(call flow_fault,unmatched_constraint,read_constraints,STA-0366. port .carrier_in4_valid. not found|gave 1 STA warnings,$(BUILD)/fault/unmatched_constraint.sdc)
	$(call flow_fault,unconstrained_output,check_constrained,carrier_out0_valid .output. +INF|check: 1 outputs have no required time,$(BUILD)/fault/unconstrained_output.sdc)
	$(call flow_fault,overlapping_macros,check_macros,u_coef_ram_b[01].u_macro overlaps .*u_coef_ram_b[01].u_macro|1 illegal macro placements,constraints/func.sdc)
	$(call flow_fault,unconnected_macro_ground,check_supplies,PSM-0039. Unconnected instance .*u_coef_ram_b0.u_macro/VSS|VSS is not fully connected,constraints/func.sdc)
	$(call flow_fault,disconnected_supply_pin,check_supplies,u_pilot_ram_b3_k1.u_macro/VSS! is not on VSS|1 supply pins unconnected,constraints/func.sdc)

# Placement picture for the documents
# The picture is drawn without a display, by Qt's offscreen platform.
picture: $(BUILD)/4_place.odb scripts/place_picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/place_picture.tcl 2>&1 | tee $(LOGS)/place_picture.log

layout-picture: $(BUILD)/6_final.odb scripts/place_picture.tcl
	STAGE=6_final PICTURE=runs/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/place_picture.tcl 2>&1 | tee $(LOGS)/layout_picture.log

# Proof that the surviving mutant of the input stage's counter-wrap guard
# changes no output, by k-induction on a miter of the two copies
prove-input: formal/input_p2.sby formal/icic_input_p2.sv rtl/icic_input.sv
	@mkdir -p build/formal
	sed -e 's/^module icic_input (/module icic_input_mutant (/' \
	    -e '/^      end else if (candidate) begin$$/,/^      end$$/{' \
	    -e 's/^      end else if (candidate) begin$$/&\n        beyond <= !beyond;/' \
	    -e 's/beyond <= beyond_next;/beyond <= !beyond_next;/' \
	    -e 's/^      end$$/      end else begin\n        beyond <= !beyond;\n      end/' \
	    -e '}' rtl/icic_input.sv > build/formal/icic_input_mutant.sv
	@grep -c '<= !beyond' build/formal/icic_input_mutant.sv | grep -qx 3 \
	  || { echo "prove-input: the mutation no longer matches rtl/icic_input.sv"; exit 1; }
	sby -f -d build/formal/input_p2 formal/input_p2.sby

# Continuous integration: flow through placement, then the checks
ci-flow: place
	$(MAKE) --no-print-directory timing check-floorplan check-floorplan-fault check-flow-faults early

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/synth.v $(BUILD)/reports $(BUILD)/logs $(BUILD)/fault

# Model tests, the bench through sign-off, and the flow through placement
.PHONY: model-test bench ci
model-test:
	python3 -m pytest -q model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/bench

ci: model-test bench bench-isdbt bench-isdbt-fault bench-extra bench-extra-fault antenna-strict-fault ci-flow

# ISDB-T Mode 2 and Mode 3 on the RTL. The sign-off bench holds twelve runs
# at most, so these two cases run in a Verilator build of their own; the
# fault build takes the release 1.0 sequence and must fail on both.
BENCH_ISDBT := build/bench_isdbt
BENCH_ISDBT_CASES := isdbt_mode2 isdbt_mode3
BENCH_FILES := tb/sg13g2_slgcp_1_model.v tb/sram_512x64_model.sv tb/sram_256x48_model.sv tb/icic_tb.sv
VERILATE_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -O1 -j 8 --top-module icic_tb -Irtl -Itb -o bench

$(BENCH_ISDBT)/corrected/bench: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATE_BENCH) --Mdir $(@D) $(RTL_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1

$(BENCH_ISDBT)/release_1_0/bench: $(RELEASE_1_0_RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATE_BENCH) --Mdir $(@D) $(RELEASE_1_0_RTL_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1

.PHONY: bench-isdbt bench-isdbt-fault
bench-isdbt: $(BENCH_ISDBT)/corrected/bench
	for name in $(BENCH_ISDBT_CASES); do \
	  echo "bench-isdbt: running $$name"; \
	  $< +verilator+seed+1 +test=pilots +case=$$name +period_ns=8.51 > $(BENCH_ISDBT)/corrected/$$name.log 2>&1 || exit 1; \
	  grep 'carriers checked' $(BENCH_ISDBT)/corrected/$$name.log || exit 1; \
	  grep -q '^BENCH PASS$$' $(BENCH_ISDBT)/corrected/$$name.log || exit 1; \
	  if grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_ISDBT)/corrected/$$name.log; then exit 1; fi; \
	done
	@echo "bench-isdbt: $(BENCH_ISDBT_CASES) pass"

bench-isdbt-fault: $(BENCH_ISDBT)/release_1_0/bench
	for name in $(BENCH_ISDBT_CASES); do \
	  echo "bench-isdbt-fault: running $$name on the release 1.0 sequence"; \
	  $< +verilator+seed+1 +test=pilots +case=$$name +period_ns=8.51 > $(BENCH_ISDBT)/release_1_0/$$name.log 2>&1; \
	  grep 'carriers checked' $(BENCH_ISDBT)/release_1_0/$$name.log || exit 1; \
	  if grep -q '^BENCH PASS$$' $(BENCH_ISDBT)/release_1_0/$$name.log; then \
	    echo "bench-isdbt-fault: $$name passed on the release 1.0 sequence"; exit 1; \
	  fi; \
	  grep -q '^BENCH FAIL' $(BENCH_ISDBT)/release_1_0/$$name.log || exit 1; \
	done
	@echo "bench-isdbt-fault: $(BENCH_ISDBT_CASES) fail on the release 1.0 sequence, as they must"

# Runs from the specification that the sign-off bench has no room for: a
# restart to a denser pilot pattern right after a symbol, the symbol period
# across a restart, source pauses as a symbol's carrier 0 reaches the
# canceller, and STATUS around the end of a self-test. Each run must also fail
# with its own failure line on the earlier release that it was written for.
BENCH_EXTRA := build/bench_extra
BENCH_EXTRA_RUNS := restart_pattern restart_period source_pause source_pause_isdbt selftest_status
BENCH_EXTRA_ARGS_restart_pattern := +test=restart_pattern +case=restart_pattern
BENCH_EXTRA_ARGS_restart_period := +test=restart_period +case=restart_period
BENCH_EXTRA_ARGS_source_pause := +test=source_pause +case=source_pause
BENCH_EXTRA_ARGS_source_pause_isdbt := +test=source_pause +case=isdbt_gi +pause_first=255 +pause_last=256 \
  +pause_shortest=7 +pause_longest=10
BENCH_EXTRA_ARGS_selftest_status := +test=selftest_status +case=short
BENCH_EXTRA_FAULT_restart_pattern := symbol 4, carrier [0-9]*: got
BENCH_EXTRA_FAULT_restart_period := symbol 4 period [0-9]* cycles, expected 27652
BENCH_EXTRA_FAULT_source_pause := symbol [0-9]*, carrier [0-9]: got
BENCH_EXTRA_FAULT_source_pause_isdbt := symbol [0-9]*, carrier [0-9]: got
BENCH_EXTRA_FAULT_selftest_status := SELFTEST_BUSY clear before SELFTEST_DONE
BENCH_EXTRA_RELEASE_restart_pattern := release_1_1
BENCH_EXTRA_RELEASE_restart_period := release_2_0
BENCH_EXTRA_RELEASE_source_pause := release_1_1
BENCH_EXTRA_RELEASE_source_pause_isdbt := release_1_1
BENCH_EXTRA_RELEASE_selftest_status := release_1_1
BENCH_EXTRA_RELEASES := release_1_1 release_2_0
VERILATE_EXTRA := $(subst -j 8,-j 4,$(VERILATE_BENCH))

$(BENCH_EXTRA)/corrected/bench: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATE_EXTRA) --Mdir $(@D) $(RTL_FILES) $(BENCH_FILES) > $(@D)/build.log 2>&1

# Rebuild an earlier release's RTL from a copy of rtl/ and its patch in tests/
# Arguments: release name
define release_bench
$$(patsubst rtl/%,build/$(1)/rtl/%,$$(RTL_FILES)): build/$(1)/rtl.stamp ;

build/$(1)/rtl.stamp: $$(RTL_FILES) tests/$(1)_rtl.patch
	rm -rf build/$(1)/rtl
	mkdir -p build/$(1)
	cp -r rtl build/$(1)/rtl
	cd build/$(1) && patch -s -R -p1 < $$(CURDIR)/tests/$(1)_rtl.patch
	touch $$@

$$(BENCH_EXTRA)/$(1)/bench: $$(patsubst rtl/%,build/$(1)/rtl/%,$$(RTL_FILES)) $$(BENCH_FILES)
	@mkdir -p $$(@D)
	$$(VERILATE_EXTRA) -Ibuild/$(1)/rtl --Mdir $$(@D) $$(patsubst rtl/%,build/$(1)/rtl/%,$$(RTL_FILES)) $$(BENCH_FILES) > $$(@D)/build.log 2>&1
endef
$(foreach release,$(BENCH_EXTRA_RELEASES),$(eval $(call release_bench,$(release))))

.PHONY: bench-extra bench-extra-fault
bench-extra: $(BENCH_EXTRA)/corrected/bench
	@failed=""; \
	$(foreach run,$(BENCH_EXTRA_RUNS),echo "bench-extra: running $(run)"; \
	  $< +verilator+seed+1 $(BENCH_EXTRA_ARGS_$(run)) +period_ns=8.51 > $(BENCH_EXTRA)/corrected/$(run).log 2>&1; \
	  grep 'carriers checked' $(BENCH_EXTRA)/corrected/$(run).log; \
	  if ! grep -q '^BENCH PASS$$' $(BENCH_EXTRA)/corrected/$(run).log \
	    || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_EXTRA)/corrected/$(run).log; then \
	    failed="$$failed $(run)"; \
	  fi;) \
	test -z "$$failed" || { echo "bench-extra: failed:$$failed"; exit 1; }
	@echo "bench-extra: $(BENCH_EXTRA_RUNS) pass"

bench-extra-fault: $(foreach release,$(BENCH_EXTRA_RELEASES),$(BENCH_EXTRA)/$(release)/bench)
	@passed=""; \
	$(foreach run,$(BENCH_EXTRA_RUNS),echo "bench-extra-fault: running $(run) on the $(BENCH_EXTRA_RELEASE_$(run)) RTL"; \
	  $(BENCH_EXTRA)/$(BENCH_EXTRA_RELEASE_$(run))/bench +verilator+seed+1 $(BENCH_EXTRA_ARGS_$(run)) +period_ns=8.51 \
	    > $(BENCH_EXTRA)/$(BENCH_EXTRA_RELEASE_$(run))/$(run).log 2>&1; \
	  grep 'carriers checked' $(BENCH_EXTRA)/$(BENCH_EXTRA_RELEASE_$(run))/$(run).log; \
	  if grep -m 1 '$(BENCH_EXTRA_FAULT_$(run))' $(BENCH_EXTRA)/$(BENCH_EXTRA_RELEASE_$(run))/$(run).log \
	    && grep -q '^BENCH FAIL' $(BENCH_EXTRA)/$(BENCH_EXTRA_RELEASE_$(run))/$(run).log; then :; else \
	    passed="$$passed $(run)"; \
	  fi;) \
	test -z "$$passed" || { echo "bench-extra-fault: did not fail as they must:$$passed"; exit 1; }
	@echo "bench-extra-fault: $(BENCH_EXTRA_RUNS) fail on the releases they were written for, as they must"

# GDS and views of each revision, rebuilt whenever its database is written
# again. The sub-make takes the database as made, so the views of a reused
# folder are removed first.
# Arguments: folder, name of its sub-make
define revision_views
ifneq ($$(BUILD),$(1))
$(1)/6_final.gds: $(1)/6_final.odb scripts/stream_gds.py
	rm -f $$@
	$$($(2)) gds

$(1)/reports/views_built.txt: $(1)/6_final.odb flow/views.tcl flow/extract.tcl scripts/views_check.tcl scripts/views_wrapper.py $$(SDC_FILES)
	rm -rf $(1)/views $(1)/views_check
	$$($(2)) views views-check
	@mkdir -p $$(@D)
	echo "views of $(1)/6_final.odb written" > $$@
endif
endef
$(eval $(call revision_views,$(ECO),ECO_MAKE))
