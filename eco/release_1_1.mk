# Release 1.1: per-channel switches, as a functional ECO on release 1.0's final database

R11_DIR ?= build/r11
R11_SRC = $(R11_DIR)/src
R11_SYNTH = $(R11_DIR)/synth
R11_BUILD = $(R11_DIR)/ste
R11_START := $(BUILD_DIR)/final.odb
R11_START_CHAINS := $(BUILD_DIR)/scan_chains.rpt
# The skew schedule's targets are 1.0's, since the clock tree is kept: the stages read 1.0's file
R11_SCHEDULE_TARGETS := $(SCHEDULE_TARGETS)
R11_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
R11_SOURCES = design.json $(shell git ls-files rtl tb model tests 2>/dev/null)

# The new registers, in chain order after TRACE_ENABLE's flip-flop
export R11_SCAN_AFTER = filter_bank.trace_enable$$_SDFF_PN0_
# Synthesis names each after one of its signal's names, so the third one carries the top's.
export R11_SCAN_FLOPS = register_file.request_off$$_SDFF_PN0_ register_file.response_off$$_SDFF_PN0_ \
  directory_off$$_SDFF_PN0_
# R11_HOLD_TRIGGER (ps) sets ECO_HOLD_TRIGGER for the hold ECO of this release. It lies above 1.0's worst hold
# (+7.6 ps at FF), so that the hold ECO and its incremental route always run on the patched database.
export R11_HOLD_TRIGGER = 10
# The chain that takes the new registers grows by three, past 1.0's spread of two.
export R11_CHAIN_BALANCE_LIMIT = 5

.PHONY: r11-src r11-ci r11-synth r11-patch r11-route r11-eco r11-final r11-gds r11-signoff r11-own-checks r11-views r11

# Copy the 1.0 sources and apply the patches
# The copy is rebuilt whenever a patch or a 1.0 source changes, so that it never mixes two versions. The sign-off
# command reads design.json's paths from the project's root, so the copy's RTL list is rewritten to point into it.
# copy_patched_sources: folder, patches, name in the log
define copy_patched_sources
rm -rf $(1)
mkdir -p $(1)
cp --parents $(R11_SOURCES) $(1)/
for patch in $(2); do \
  if [ -s $$patch ]; then echo "$(3): applying $$patch"; patch -s -p1 -d $(1) <$$patch || exit 1; fi; done
$(PYTHON) -c 'import json, sys; path, root = sys.argv[1:]; design = json.load(open(path)); \
  design["files"] = [f"{root}/{name}" for name in design["files"]]; \
  open(path, "w").write(json.dumps(design, indent=2) + "\n")' $(1)/design.json $(1)
cd $(1) && $(PYTHON) model/gen_cases.py
endef

$(R11_SRC)/.applied: $(R11_PATCHES) $(R11_SOURCES)
	$(call copy_patched_sources,$(R11_SRC),$(R11_PATCHES),r11)
	touch $@

r11-src: $(R11_SRC)/.applied

# CI of release 1.1: the patched model's tests, its cases and the sign-off command's source checks
r11-ci: $(R11_SRC)/.applied
	cd $(R11_SRC) && $(PYTHON) -m pytest -q tests/test_model.py && $(PYTHON) model/gen_cases.py --check
	signoff run signoff/ste_1_1.toml --only lock,design,bench

# Synthesize the patched RTL with the flow's own synthesis
# The sub-make's stamp reruns synthesis only when the patched sources change.
# The target is phony, since the sub-make defines the netlist's own rule.
r11-synth: $(R11_SRC)/.applied
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(R11_SRC)/design.json BUILD_DIR=$(R11_SYNTH)

$(R11_BUILD):
	mkdir -p $@

$(R11_BUILD)/lib: | $(R11_BUILD) $(SETUP_LIBS) $(HOLD_LIBS)
	ln -sfn $(abspath $(LIB_DIR)) $@

# Compute the netlist patch against 1.0's final database
$(R11_BUILD)/patch.stamp: r11-synth $(R11_START) FORCE | $(R11_BUILD)/lib
	@$(STAMP) $@ $(R11_SYNTH)/synth.v $(R11_START) eco/patch_netlist.py eco/keep_points.txt eco/prefer_nets.txt \
	  eco/changed_endpoints.txt $(SETUP_LIBS) $(MACRO_LIBS)

$(R11_BUILD)/patch.json: $(R11_BUILD)/patch.stamp
	R11_START=$(R11_START) R11_NETLIST=$(R11_BUILD)/start.v $(OPENROAD) -no_init -no_splash -exit \
	  -log $(R11_BUILD)/start_netlist.log eco/r11_netlist.tcl
	$(PYTHON) eco/patch_netlist.py $(R11_BUILD)/start.v $(R11_SYNTH)/synth.v --liberty $(SETUP_LIBS) $(MACRO_LIBS) \
	  --keep-points eco/keep_points.txt --prefer eco/prefer_nets.txt --expect eco/changed_endpoints.txt --output $@ --tcl $(R11_BUILD)/patch.tcl \
	  >$(R11_BUILD)/patch.log 2>&1; status=$$?; cat $(R11_BUILD)/patch.log; exit $$status

r11-patch: $(R11_BUILD)/patch.json

# Patch, place and route incrementally
# The settings of this release that the route and ECO stages read. Every R11_ variable was stamped before, the list
# of sources that are copied for the patches among them, so that committing a test case made make route again.
R11_STAGE_SETTINGS = $(foreach name,R11_START R11_START_CHAINS R11_SCHEDULE_TARGETS R11_SCAN_AFTER R11_SCAN_FLOPS \
  R11_HOLD_TRIGGER,'$(name)=$($(name))')

# The router can stop with DRT-1231 on a pin beside the new cells, so the stage is run again, up to three
# times, with the wires of every pin that it named taken off too.
$(R11_BUILD)/route.stamp: $(R11_BUILD)/patch.json FORCE
	@$(STAMP) $@ $< $(R11_BUILD)/patch.tcl $(R11_START) $(R11_START_CHAINS) eco/r11_route.tcl eco/crossing_wires.tcl $(BACKEND_INPUTS) $(RCX_RULES) \
	  $(R11_STAGE_SETTINGS) $(call settings_of,ROUTE)

$(R11_BUILD)/route.odb: private BUILD_DIR = $(R11_BUILD)
$(R11_BUILD)/route.odb: private SCHEDULE_TARGETS = $(R11_SCHEDULE_TARGETS)
$(R11_BUILD)/route.odb: $(R11_BUILD)/route.stamp | $(R11_SCHEDULE_TARGETS)
	pins=; for attempt in 1 2 3; do \
	  R11_START=$(R11_START) R11_CHAIN_REPORT=$(R11_START_CHAINS) R11_PATCH_TCL=$(R11_BUILD)/patch.tcl R11_RETRY_PINS="$$pins" \
	    $(OPENROAD_RUN) -log $(R11_BUILD)/route.log eco/r11_route.tcl >$(R11_BUILD)/route.out 2>&1; \
	  status=$$?; cat $(R11_BUILD)/route.out; [ $$status = 0 ] && break; \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(R11_BUILD)/route.out); \
	  if [ -z "$$found" ] || [ $$attempt = 3 ]; then exit 1; fi; \
	  echo "r11: attempt $$attempt stopped on pins without access: $$found"; pins="$$pins $$found"; done

r11-route: $(R11_BUILD)/route.odb

# The route stage writes the chain report with the new registers
$(R11_BUILD)/scan_chains.rpt: $(R11_BUILD)/route.odb ;

# Setup swaps and the hold ECO of both modes, by 1.0's scripts on the patched database
# The hold ECO runs as 1.0's eco_hold does, through eco/r11_eco_hold.tcl, which wraps 1.0's script.
r11_eco_hold = $(subst flow/eco_hold.tcl,eco/r11_eco_hold.tcl,$(call eco_hold,$(1),$(2),$(3),$(4)))
$(R11_BUILD)/eco.stamp: $(R11_BUILD)/route.odb FORCE
	@$(STAMP) $@ $< flow/eco.tcl flow/eco_hold.tcl eco/r11_eco_hold.tcl eco/crossing_wires.tcl $(SHIFT_SDC_FILE) $(BACKEND_INPUTS) $(RCX_RULES) \
	  $(call settings_of,ECO) $(R11_STAGE_SETTINGS)

$(R11_BUILD)/eco.odb: private BUILD_DIR = $(R11_BUILD)
$(R11_BUILD)/eco.odb: private ECO_HOLD_TRIGGER = $(R11_HOLD_TRIGGER)
$(R11_BUILD)/eco.odb: private SCHEDULE_TARGETS = $(R11_SCHEDULE_TARGETS)
$(R11_BUILD)/eco.odb: $(R11_BUILD)/eco.stamp
	$(OPENROAD_RUN) -log $(R11_BUILD)/eco.log flow/eco.tcl
	$(call r11_eco_hold,shift,$(R11_BUILD)/route.odb,$(R11_BUILD)/eco_shift.odb,$(SHIFT_SDC_FILE))
	$(call r11_eco_hold,func,$(R11_BUILD)/eco_shift.odb,$@,$(SDC_FILE))

r11-eco: $(R11_BUILD)/eco.odb

# Fill and final reports, then the GDS
$(R11_BUILD)/final.stamp: $(R11_BUILD)/eco.odb FORCE
	@$(STAMP) $@ $< flow/finish.tcl $(BACKEND_INPUTS) $(RCX_RULES)

$(R11_BUILD)/final.odb: private BUILD_DIR = $(R11_BUILD)
$(R11_BUILD)/final.odb: private SCHEDULE_TARGETS = $(R11_SCHEDULE_TARGETS)
$(R11_BUILD)/final.odb: $(R11_BUILD)/final.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -log $(R11_BUILD)/final.log flow/finish.tcl

$(R11_BUILD)/gds.stamp: $(R11_BUILD)/final.odb FORCE
	@$(STAMP) $@ $< $(R11_BUILD)/final.def flow/stream_gds.py $(KLAYOUT_TECH_FILE) $(TECH_LEF) $(CELL_LEFS) \
	  $(MACRO_LEFS) $(STREAM_GDS) 'GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)'

$(R11_BUILD)/final.gds: $(R11_BUILD)/gds.stamp
	KLAYOUT_TECH_FILE=$(KLAYOUT_TECH_FILE) STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  STREAM_GDS="$(STREAM_GDS)" STREAM_DEF=$(R11_BUILD)/final.def STREAM_OUT=$@ \
	  klayout -b -r flow/stream_gds.py >$(R11_BUILD)/gds.log 2>&1; status=$$?; cat $(R11_BUILD)/gds.log; exit $$status

r11-final: $(R11_BUILD)/final.odb
r11-gds: $(R11_BUILD)/final.gds

# Sign-off of release 1.1: the sign-off command, the project's own checks and the views
# The own checks' make runs treat the ECO's databases as built, so that none of 1.0's stage rules runs on them.
R11_OLD_FILES = $(foreach file,route.odb final.odb final.spef final.def final.gds scan_chains.rpt,-o $(R11_BUILD)/$(file))
# Utilization and the floorplan rules are judged on the route stage's database, which holds the patched placement
# before the fill, as 1.0's place.odb holds 1.0's; the filled final database counts the fill as cells (95.2%).
r11-own-checks: $(R11_BUILD)/final.gds $(R11_BUILD)/scan_chains.rpt
	$(PYTHON) scripts/own_checks.py --build $(R11_BUILD) --pending signoff/pending-1.1 \
	  --place-db $(R11_BUILD)/route.odb \
	  --make-args "DESIGN_JSON=$(R11_SRC)/design.json CHAIN_BALANCE_LIMIT=$(R11_CHAIN_BALANCE_LIMIT) $(R11_OLD_FILES)"

r11-views: $(R11_BUILD)/final.gds
	$(MAKE) --no-print-directory views check-views BUILD_DIR=$(R11_BUILD) DESIGN_JSON=$(R11_SRC)/design.json \
	  $(R11_OLD_FILES)

r11-signoff: $(R11_BUILD)/final.gds
	status=0; signoff run signoff/ste_1_1.toml -D build=$(R11_BUILD) || status=1; \
	  $(MAKE) --no-print-directory r11-own-checks || status=1; \
	  $(MAKE) --no-print-directory r11-views || status=1; exit $$status

r11: r11-signoff
