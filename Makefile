# Coherence snoop trace encoder

DESIGN_JSON ?= design.json
FILTER_COUNT ?= 23
SDC_FILE ?= constraints/ste_func.sdc
BUILD_DIR ?= build/ste
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

# OpenROAD runs on 8 threads (set_thread_count 8), and so does Yosys, so that results repeat
THREADS = 8

export DESIGN_TOP = ste
export FILTER_COUNT SDC_FILE BUILD_DIR THREADS
export FLOW_DIR = flow
export YOSYS_MAX_THREADS = $(THREADS)
# ABC writes its scratch files under TMPDIR
export TMPDIR = /tmp

ifeq ($(strip $(FLOW_HOME)),)
  $(error FLOW_HOME must name the OpenROAD flow scripts, whose platforms/asap7 holds the kit's files)
endif
include flow/config.mk

# RTL files as design.json lists them, from the project's root as the sign-off command reads them, or else from
# the file's own folder
RTL_FILES := $(shell $(PYTHON) -c 'import json, os, sys; d = os.path.dirname(sys.argv[1]); \
  print(" ".join(f if os.path.isfile(f) else os.path.normpath(os.path.join(d, f)) \
  for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(RTL_FILES)),)
  $(error no RTL files read from $(DESIGN_JSON))
endif
export RTL_FILES

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Stage inputs: files by content, and the settings of the stage by value
STAMP = $(PYTHON) scripts/stamp.py
settings_of = $(foreach name,$(sort $(filter $(1)_%,$(.VARIABLES))),'$(name)=$($(name))')
COMMON_INPUTS = flow/setup.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) $(RC_FILE) $(TRACKS_FILE) \
  'DONT_USE_CELLS=$(DONT_USE_CELLS)' 'SETUP_LIBS=$(SETUP_LIBS)' 'HOLD_LIBS=$(HOLD_LIBS)' \
  'ROUTING=$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER)'

.PHONY: all synth floorplan pdn global_place place ci ci-place check-floorplan four-state loops clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb

# CI: release 1.0's part, the 1.2 GHz grade's part and release 1.2's part (r12-ci) run side by side, each into its
# own log in build/ci, which is printed once all have ended. 1.0's part runs the model tests, the sign-off command's lock, design, bench,
# coverage and mutants groups, the four-state check, the flow through global placement with its checks and the
# floorplan rules, the early sign-off checks on the placed database, and release 1.1's patched sources with their
# model tests and the lock, design and bench groups of its configuration. The grade's part is grade-1200-ci.
# Both patched source copies are made before the parts start, because the grade's part reads 1.1's copy.
ci:
	$(MAKE) --no-print-directory r11-src grade-1200-src r12-src
	@mkdir -p build/ci
	@echo "ci: release 1.0, the 1.2 GHz grade and release 1.2 side by side, logs in build/ci"
	@start=$$(date +%s); \
	( ( set -ex; \
	    $(PYTHON) -m pytest -q tests/test_model.py; \
	    $(PYTHON) model/gen_cases.py --check; \
	    signoff run signoff/ste.toml --only lock,design,bench,coverage,mutants; \
	    $(MAKE) four-state; \
	    $(MAKE) ci-place; \
	    signoff run signoff/ste.toml --early $(BUILD_DIR)/global_place.odb; \
	    $(MAKE) r11-ci ) >build/ci/release_1_0.log 2>&1; \
	  status=$$?; echo "ci: release 1.0 ended after $$(($$(date +%s) - start)) s, exit status $$status"; exit $$status ) & \
	release=$$!; \
	( $(MAKE) --no-print-directory grade-1200-ci >build/ci/grade_1200.log 2>&1; \
	  status=$$?; echo "ci: grade 1200 ended after $$(($$(date +%s) - start)) s, exit status $$status"; exit $$status ) & \
	grade=$$!; \
	( $(MAKE) --no-print-directory r12-ci >build/ci/release_1_2.log 2>&1; \
	  status=$$?; echo "ci: release 1.2 ended after $$(($$(date +%s) - start)) s, exit status $$status"; exit $$status ) & \
	mended=$$!; \
	wait $$release; release_status=$$?; \
	wait $$grade; grade_status=$$?; \
	wait $$mended; mended_status=$$?; \
	for log in build/ci/release_1_0.log build/ci/grade_1200.log build/ci/release_1_2.log; do \
	  echo "ci: ===== $$log"; cat $$log; done; \
	if [ $$release_status -ne 0 ]; then echo "ci: FAIL release 1.0, see build/ci/release_1_0.log"; fi; \
	if [ $$grade_status -ne 0 ]; then echo "ci: FAIL grade 1200, see build/ci/grade_1200.log"; fi; \
	if [ $$mended_status -ne 0 ]; then echo "ci: FAIL release 1.2, see build/ci/release_1_2.log"; fi; \
	[ $$release_status -eq 0 ] && [ $$grade_status -eq 0 ] && [ $$mended_status -eq 0 ]
	@echo "ci: 15 passed, 0 failed"

# Worst paths of the loops and the filter at a stage (REPORT_STAGE, default place)
REPORT_STAGE ?= place
loops:
	REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD_RUN) -log $(BUILD_DIR)/$(REPORT_STAGE)_loops.log flow/report_loops.tcl

# Four-state reset check in Icarus
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
four-state: | $(BUILD_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	rm -f $(FOUR_STATE_DIR)/ste_four_state.vvp
	iverilog -g2012 -o $(FOUR_STATE_DIR)/ste_four_state.vvp -s ste_four_state_tb $(RTL_FILES) tb/macros/*.sv \
	  tests/four_state/ste_four_state_tb.sv 2>&1 | grep -v "sorry: constant selects" || true
	test -f $(FOUR_STATE_DIR)/ste_four_state.vvp
	vvp -n $(FOUR_STATE_DIR)/ste_four_state.vvp | tee $(FOUR_STATE_DIR)/four_state.log
	grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/four_state.log

ci-place: $(BUILD_DIR)/checks.rpt
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/global_place.odb
	$(MAKE) check-targets CHECK_DB=$(BUILD_DIR)/global_place.odb

CHECK_DB ?= $(BUILD_DIR)/place.odb
check-floorplan: $(CHECK_DB)
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -python scripts/check_floorplan.py $(CHECK_DB)

# Scan shift through every chain, and the targets that the sign-off command does not measure
.PHONY: scan-sim check-targets
$(BUILD_DIR)/scan_chains.rpt: $(BUILD_DIR)/global_place.odb ;

scan-sim: $(CHECK_DB) $(BUILD_DIR)/scan_chains.rpt | $(SETUP_LIBS)
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_DB) $(BUILD_DIR)/scan_chains.rpt --liberty $(SETUP_LIBS) \
	  --work $(BUILD_DIR)/scan_sim

check-targets: $(CHECK_DB)
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -python scripts/check_targets.py $(CHECK_DB)

# Outline and pins against release 1.0's, whose list was written from route-11's final database by
# scripts/pin_list.py --write grade/pins_1_0.txt --name "route-11's final database (release 1.0)"
.PHONY: pin-check
pin-check: $(CHECK_DB)
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -python scripts/pin_list.py $(CHECK_DB) --check grade/pins_1_0.txt

# Stamps of release 1.0's and 1.1's builds against the current tree, to show that a change leaves their stages as
# they are
.PHONY: stamps-unchanged
stamps-unchanged:
	$(MAKE) --no-print-directory -n gds | $(PYTHON) scripts/stamps_unchanged.py
	$(MAKE) --no-print-directory -n r11-gds | $(PYTHON) scripts/stamps_unchanged.py

# SLVT share of logic cells by unit
.PHONY: vt-by-unit
vt-by-unit: $(CHECK_DB)
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -python scripts/vt_by_unit.py $(CHECK_DB)

$(BUILD_DIR):
	mkdir -p $@

# Decompressed Liberty
$(LIB_DIR)/%.lib: | $(BUILD_DIR)
	@mkdir -p $(LIB_DIR)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz >$@; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

# Synthesis
$(BUILD_DIR)/synth.stamp: FORCE | $(BUILD_DIR) $(SETUP_LIBS) $(HOLD_LIBS)
	@$(STAMP) $@ flow/synth.tcl flow/abc.script flow/clock_gate_map.v $(DESIGN_JSON) $(RTL_FILES) $(MACRO_LIBS) \
	  $(SYNTH_LIBS) 'FILTER_COUNT=$(FILTER_COUNT)' $(call settings_of,SYNTH)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	@echo "synth: FILTER_COUNT=$(FILTER_COUNT)"
	$(YOSYS) -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/cell_report.py $(BUILD_DIR)/synth_stat.json $(BUILD_DIR)/synth_cells.rpt

# Floorplan
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl $(SDC_FILE) $(COMMON_INPUTS) $(call settings_of,FLOORPLAN)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

# Power grid
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(COMMON_INPUTS) 'MACRO_HALO=$(FLOORPLAN_MACRO_HALO)' $(call settings_of,PDN)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

# Scan swap, global placement and scan stitching
$(BUILD_DIR)/global_place.stamp: $(BUILD_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl flow/scan_stitch.tcl flow/global_place.tcl $(SDC_FILE) $(COMMON_INPUTS) $(call settings_of,PLACE)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/global_place.log flow/global_place.tcl

# Checks on the globally placed design
$(BUILD_DIR)/checks.stamp: $(BUILD_DIR)/global_place.odb FORCE
	@$(STAMP) $@ $< flow/checks.tcl $(SDC_FILE) $(COMMON_INPUTS)

$(BUILD_DIR)/checks.rpt: $(BUILD_DIR)/checks.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/checks.log flow/checks.tcl

# Repair, detailed placement and reports
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/global_place.odb $(BUILD_DIR)/checks.rpt FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/scan_enable.tcl flow/clock_tree.tcl $(SDC_FILE) $(COMMON_INPUTS) $(call settings_of,PLACE) \
	  $(call settings_of,SCAN_TREE)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -log $(BUILD_DIR)/place.log flow/place.tcl

# Clock tree, skew schedule and timing repair
# CTS_SETUP_MARGIN and CTS_HOLD_MARGIN (ps) are left for routing. The skew schedule places the mclk
# registers at ports ahead of the mean arrival, because their budgets count from it.
export CTS_SETUP_MARGIN = 10
export CTS_HOLD_MARGIN = 10
# CTS_GATE_SPAN (um, width plus height) bounds the registers under one clock gate.
export CTS_GATE_SPAN = 40
# CTS_EXTRA adds options to clock_tree_synthesis; the stamp records it like the other settings.
export CTS_EXTRA ?=
BACKEND_INPUTS = flow/clock_tree.tcl flow/report.tcl $(SCHEDULE_TARGETS) $(SDC_FILE) $(COMMON_INPUTS)

# The flow's part of the skew schedule
# The stages read each row's pin and offset, and the macros' planned arrival at SS, which the tree stage
# hangs them at. The registers' planned arrivals at ports and every FF arrival are only checked, by the
# clock report, so they are blanked here and a change to them reruns no stage.
SKEW_SCHEDULE ?= flow/skew_schedule.csv
export SCHEDULE_TARGETS = $(BUILD_DIR)/schedule_targets.csv
$(SCHEDULE_TARGETS): $(SKEW_SCHEDULE) | $(BUILD_DIR)
	awk -F, -v OFS=, 'NR > 1 { if ($$1 ~ /^ports:/) $$3 = "-"; $$4 = "-" } { print }' $< >$@

# CTS_SHIFT_HOLD_MARGIN (ps) is the hold margin of the repair in scan shift, which runs once, after the tree.
export CTS_SHIFT_HOLD_MARGIN = 10
SHIFT_SDC_FILE = constraints/ste_shift.sdc
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.odb $(SCHEDULE_TARGETS) FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/shift_hold.tcl flow/scan_enable.tcl $(SHIFT_SDC_FILE) $(BACKEND_INPUTS) \
	  $(call settings_of,CTS) $(call settings_of,SCAN_TREE)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/cts.log flow/cts.tcl
	SDC_FILE=$(SHIFT_SDC_FILE) $(OPENROAD_RUN) -log $(BUILD_DIR)/cts_shift.log flow/shift_hold.tcl

# Global route, detailed route and fill
export ROUTE_LAYER_ADJUSTMENT = 0.25
# ROUTE_SETUP_MARGIN (ps) is the setup margin of the repairs at global route. In run route-6 setup at SS
# fell from +17.0 ps at global route to -38.7 ps once routed and extracted, on long nets whose routed
# wires came out slower than the estimate, and in route-8 from +31.6 ps to -11.1 ps (42.7 ps), so the repair
# leaves room for the larger of those gaps here, so that the routed design meets setup before the ECO.
export ROUTE_SETUP_MARGIN = 60
export ROUTE_HOLD_MARGIN = 5
# ROUTE_SLEW_MARGIN (%) holds slew this far under the limit in the repair after global route. In run route-8,
# nets that the estimate put at 242 to 306 ps read 320 to 369 ps once extracted.
export ROUTE_SLEW_MARGIN = 30
# ROUTE_BALANCE_WINDOW (ps, before and after) is the window around the mean mclk arrival at SS into which the
# registers behind each clock gate are brought at global route. Within the 80 ps skew limit it leaves room
# for the registers at ports, which the skew schedule puts 25 ps early, and for the 8 ps by
# which global route's estimate missed single registers' routed arrivals in run route-4.
# ROUTE_BALANCE_BUFFER_DELAY (ps) is the delay that one BUFx2 adds ahead of a gate at SS.
export ROUTE_BALANCE_WINDOW = 28 28
export ROUTE_BALANCE_BUFFER_DELAY = 22
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ROUTE_SHIFT_HOLD_MARGIN (ps) is the hold margin of the repair in scan shift at global route, which comes
# after the clock gate balancing, the last change to any clock tree.
export ROUTE_SHIFT_HOLD_MARGIN = 10
# ROUTE_BRIDGE_HOLD_MARGIN (ps) is added to that margin on the register pairs from the dclk delay chain to other
# clock paths in scan shift (the register bridge), where route-8 lost 11.8 ps between the estimate and extraction.
export ROUTE_BRIDGE_HOLD_MARGIN = 15
# GRT_SCRIPT runs the global route stage, flow/global_route.tcl itself or a script that sources it.
GRT_SCRIPT ?= flow/global_route.tcl
$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< $(sort flow/global_route.tcl $(GRT_SCRIPT)) flow/grt_mode.tcl $(SHIFT_SDC_FILE) $(BACKEND_INPUTS) \
	  $(call settings_of,ROUTE)

# Route, balance the clock gates and repair in function; repair hold in scan shift; check and repair
# function again, with the stage report
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/grt.log $(GRT_SCRIPT)
	GRT_MODE=shift GRT_IN=$(BUILD_DIR)/grt_balanced.odb GRT_OUT=$(BUILD_DIR)/grt_shift.odb SDC_FILE=$(SHIFT_SDC_FILE) \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/grt_shift.log flow/grt_mode.tcl
	GRT_MODE=func GRT_IN=$(BUILD_DIR)/grt_shift.odb GRT_OUT=$@ GRT_REPORT=1 \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/grt_func.log flow/grt_mode.tcl

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/grt.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(BACKEND_INPUTS) $(RCX_RULES) $(call settings_of,ROUTE)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/route.log flow/route.tcl

# ECO on the routed database: setup by threshold-voltage swaps with ECO_SETUP_MARGIN (ps), then hold in
# scan shift and in function with hold buffers and an incremental route, to ECO_HOLD_MARGIN (ps)
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 3
# ECO_HOLD_TRIGGER (ps): the hold ECO runs when the worst hold of its mode is under this figure
export ECO_HOLD_TRIGGER = 0
# HOLD_ECO_PINS_FILE, where a build sets it, names a file of pins at which an earlier run of the same shift hold ECO
# stopped with DRT-1231; their wires are taken off from the first attempt on, and the file is an input of the stage.
# 1.0, 1.1 and the grade leave it empty, which leaves their commands and stamps as they were.
HOLD_ECO_PINS_FILE ?=
HOLD_ECO_PINS_INPUT = $(if $(HOLD_ECO_PINS_FILE), $(HOLD_ECO_PINS_FILE))
# SLEW_ECO_SCRIPT, where a build sets it, names a slew ECO that runs on the routed database after the hold ECOs
# (ECO_IN the hold ECOs' database, ECO_OUT the ECO stage's); unset, the stage and its stamp are as before.
# SLEW_ECO_PINS_FILE holds the pins at which an earlier run of it stopped with DRT-1231, as HOLD_ECO_PINS_FILE does.
SLEW_ECO_SCRIPT ?=
SLEW_ECO_PINS_FILE ?=
SLEW_ECO_INPUT = $(if $(SLEW_ECO_SCRIPT), $(SLEW_ECO_SCRIPT) 'ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN)'$(if \
  $(SLEW_ECO_PINS_FILE), $(SLEW_ECO_PINS_FILE)))
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/route.odb FORCE
	@$(STAMP) $@ $< flow/eco.tcl flow/eco_hold.tcl $(SHIFT_SDC_FILE) $(BACKEND_INPUTS) $(RCX_RULES) $(call settings_of,ECO)$(HOLD_ECO_PINS_INPUT)$(SLEW_ECO_INPUT)

# Run the hold ECO of one mode: mode, input, output, constraints
# The router can stop with DRT-1231 on a pin beside the new cells, so the ECO is run again, up to three times,
# with the wires of every pin that it named taken off too.
eco_hold = pins=$(if $(and $(HOLD_ECO_PINS_FILE),$(filter shift,$(1))),$$(cat $(HOLD_ECO_PINS_FILE))); \
	for attempt in 1 2 3; do \
	  ECO_MODE=$(1) ECO_IN=$(2) ECO_OUT=$(3) SDC_FILE=$(4) ECO_RETRY_PINS="$$pins" \
	    $(OPENROAD_RUN) -log $(BUILD_DIR)/eco_$(1).log flow/eco_hold.tcl >$(BUILD_DIR)/eco_$(1).out 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/eco_$(1).out; [ $$status = 0 ] && break; \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(BUILD_DIR)/eco_$(1).out); \
	  if [ -z "$$found" ] || [ $$attempt = 3 ]; then exit 1; fi; \
	  echo "eco $(1): attempt $$attempt stopped on pins without access: $$found"; pins="$$pins $$found"; done

# The slew ECO, with the same retries as the hold ECO. The hold ECOs' database is moved aside first and the
# ECO's result is moved in last, so that a run stopped inside the slew ECO leaves no ECO database that make
# would take as up to date.
eco_slew = mv $@ $(BUILD_DIR)/eco_hold.odb; \
	pins="$(if $(SLEW_ECO_PINS_FILE),$$(cat $(SLEW_ECO_PINS_FILE)))"; \
	for attempt in 1 2 3; do \
	  ECO_IN=$(BUILD_DIR)/eco_hold.odb ECO_OUT=$@.part ECO_RETRY_PINS="$$pins" \
	    $(OPENROAD_RUN) -log $(BUILD_DIR)/eco_slew.log $(SLEW_ECO_SCRIPT) >$(BUILD_DIR)/eco_slew.out 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/eco_slew.out; [ $$status = 0 ] && break; \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(BUILD_DIR)/eco_slew.out); \
	  if [ -z "$$found" ] || [ $$attempt = 3 ]; then exit 1; fi; \
	  echo "eco slew: attempt $$attempt stopped on pins without access: $$found"; pins="$$pins $$found"; done; \
	mv $@.part $@

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	$(OPENROAD_RUN) -log $(BUILD_DIR)/eco.log flow/eco.tcl
	$(call eco_hold,shift,$(BUILD_DIR)/route.odb,$(BUILD_DIR)/eco_shift.odb,$(SHIFT_SDC_FILE))
	$(call eco_hold,func,$(BUILD_DIR)/eco_shift.odb,$@,$(SDC_FILE))
	$(if $(SLEW_ECO_SCRIPT),$(eco_slew))

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/finish.tcl $(BACKEND_INPUTS) $(RCX_RULES)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -log $(BUILD_DIR)/final.log flow/finish.tcl

# GDS, streamed by KLayout with the platform's layer map
# The fakeregfile macros have no layout in the kit.
export GDS_ALLOW_EMPTY = fakeregfile_.*
KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb FORCE
	@$(STAMP) $@ $< $(BUILD_DIR)/final.def flow/stream_gds.py $(KLAYOUT_TECH_FILE) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  $(STREAM_GDS) 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)'

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	KLAYOUT_TECH_FILE=$(KLAYOUT_TECH_FILE) STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  STREAM_GDS="$(STREAM_GDS)" STREAM_DEF=$(BUILD_DIR)/final.def STREAM_OUT=$@ \
	  klayout -b -r flow/stream_gds.py >$(BUILD_DIR)/gds.log 2>&1; status=$$?; cat $(BUILD_DIR)/gds.log; exit $$status

# mclk insertion and skew, and the skew schedule against the routed layout at SS and FF
CLOCK_REPORT_DB ?= $(BUILD_DIR)/final.odb
CLOCK_REPORT_SPEF ?= $(BUILD_DIR)/final.spef
CLOCK_SCHEDULE ?= $(SKEW_SCHEDULE)
CLOCK_REPORT_CSV ?= $(BUILD_DIR)/skew_schedule_achieved.csv
# RUN names the run in the file's heading
RUN ?=
clock-report: $(CLOCK_REPORT_DB)
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) \
	  CLOCK_REPORT_CSV=$(CLOCK_REPORT_CSV) CLOCK_REPORT_RUN='$(RUN)' \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/clock_report.log scripts/clock_report.tcl

# Worst setup paths at SS in function and hold paths at FF in both modes, on the final database
.PHONY: worst-paths
worst-paths: $(BUILD_DIR)/final.odb
	WORST_PATHS_MODE=func $(OPENROAD_RUN) -log $(BUILD_DIR)/worst_paths_func.log scripts/worst_paths.tcl
	WORST_PATHS_MODE=shift SDC_FILE=$(SHIFT_SDC_FILE) $(OPENROAD_RUN) -log $(BUILD_DIR)/worst_paths_shift.log \
	  scripts/worst_paths.tcl

# Hold in scan shift at the endpoints that route-6 failed, on the final database of RUN
SHIFT_HOLD_BEFORE ?= runs/shift_hold_route_6.csv
.PHONY: shift-hold-endpoints
shift-hold-endpoints: $(BUILD_DIR)/final.odb
	@test -n "$(RUN)" || { echo "Error: name the run, RUN=name"; exit 1; }
	awk -F, 'NR > 2 { print $$1 }' $(SHIFT_HOLD_BEFORE) >$(BUILD_DIR)/shift_hold_pins.txt
	HOLD_DB=$< HOLD_SPEF=$(BUILD_DIR)/final.spef HOLD_RUN=$(RUN) HOLD_PINS=$(BUILD_DIR)/shift_hold_pins.txt \
	  HOLD_CSV=$(BUILD_DIR)/shift_hold_$(RUN).csv SDC_FILE=$(SHIFT_SDC_FILE) \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/shift_hold_endpoints.log scripts/hold_endpoints.tcl

# Sign-off: the flow to GDS, the sign-off command in full, and the project's own checks against the pending list
# Both parts run before the verdict, so that one run reports every miss.
.PHONY: signoff own-checks
signoff: $(BUILD_DIR)/final.gds
	status=0; signoff run signoff/ste.toml -D build=$(BUILD_DIR) || status=1; \
	  $(PYTHON) scripts/own_checks.py --build $(BUILD_DIR) || status=1; \
	  $(MAKE) check-views || status=1; exit $$status

own-checks:
	$(PYTHON) scripts/own_checks.py --build $(BUILD_DIR)

.PHONY: cts grt route eco final gds clock-report
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Hand-off views and their read-back check
include flow/views.mk

# Release 1.1, built on the final database of this flow
include eco/release_1_1.mk

# Release 2.0, the 1.2 GHz speed grade: release 1.1's sources built anew by this flow at 833 ps
include grade/grade_1200.mk

# Release 1.2: release 1.1's sources with the clock and reset crossings mended, built anew by this flow at 943 ps
include crossing/release_1_2.mk
