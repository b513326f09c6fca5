# Release 1.2: release 1.1's function with the clock and reset crossings mended
# Release 1.1's sources (1.0's RTL with 1.1's patches), with crossing/rtl.patch after them, built anew by this flow
# in a build folder of their own, with mclk at 1.0's 943 ps and 1.0's constraints. The outline and pins are 1.0's,
# so that the block drops into the same place in the top. The flow's settings are the 1.2 GHz grade's (global
# route's corrected estimate and its clock balancing, no SLVT flip-flops or latches, the grade's skew schedule),
# passed on the sub-make's command line, so that 1.0's, 1.1's and the grade's stages and stamps stay as they are.

R12_DIR ?= build/r12
R12_SRC = $(R12_DIR)/src
R12_BUILD = $(R12_DIR)/ste
R12_PATCHES = $(R11_PATCHES) crossing/rtl.patch
R12_SDC = constraints/ste_1_2_func.sdc
# 1.2's skew schedule: the grade's macro rows and offsets, which are all that the stages read (the same
# schedule_targets.csv), and planned arrivals of the port groups, which only the clock report checks, set to the
# group means that run r12-3's tree reached at SS and FF (its clock report) before the next build of 1.2
R12_SCHEDULE = crossing/skew_schedule.csv
R12_FLOW = DESIGN_JSON=$(R12_SRC)/design.json BUILD_DIR=$(R12_BUILD) SDC_FILE=$(R12_SDC) SKEW_SCHEDULE=$(R12_SCHEDULE) \
  'FLOORPLAN_DIE_SIZE=178.2 89.1' 'DONT_USE_CELLS=$(G12_DONT_USE)' RC_FILE=grade/estimate_rc.tcl \
  ROUTE_SETUP_MARGIN=45 GRT_SCRIPT=grade/global_route.tcl HOLD_ECO_PINS_FILE=crossing/eco_shift_pins.txt \
  SLEW_ECO_SCRIPT=crossing/eco_slew.tcl SLEW_ECO_PINS_FILE=crossing/eco_slew_pins.txt \
  ECO_HOLD_MARGIN=$(R12_ECO_HOLD_MARGIN) ECO_HOLD_TRIGGER=$(R12_ECO_HOLD_TRIGGER)
# The hold ECO's margin and trigger (ps; the flow's are 3 and 0). In scan shift the input budgets count from dclk's
# mean arrival as the sign-off command resolves it, and at the ring inputs its hold read 3.7 ps (SS, ring_in[4])
# and 4.9 ps (FF, ring_in[57]) below the flow's timer on run r12-11's final database: 0.94 and 4.67 ps in the flow,
# -2.75 and -0.24 ps at sign-off and in the views' check. The margin of 8 ps covers that gap. The trigger of 2 ps
# starts the repair where an endpoint of the mode lies within 2 ps of a miss in the flow's timer; function, whose
# sign-off hold read 6.6 ps (SS) and 1.5 ps (FF) above the flow's in r12-11, stays unrepaired at 2.4 ps.
R12_ECO_HOLD_MARGIN = 8
R12_ECO_HOLD_TRIGGER = 2
r12_make = $(MAKE) --no-print-directory $(1) $(R12_FLOW)

.PHONY: r12-src r12-synth r12-place r12-cts r12-grt r12-route r12-eco r12-final r12-gds r12-ci \
  r12-reset-crossings r12-reset-crossings-1-1

# Copy the sources and apply 1.1's patches and the mend
# 1.1's bench patch points the bench, its cases and the model at 1.1's copy, which holds the same files, so that
# copy is made first.
$(R12_SRC)/.applied: $(R12_PATCHES) $(R11_SOURCES) $(R11_SRC)/.applied
	$(call copy_patched_sources,$(R12_SRC),$(R12_PATCHES),r12)
	$(PYTHON) -c 'import json, sys; path, sdc = sys.argv[1:]; design = json.load(open(path)); \
	  design["flow"]["sdc"] = [sdc]; open(path, "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(R12_SRC)/design.json $(R12_SDC)
	touch $@

r12-src: $(R12_SRC)/.applied

# crossing/eco_slew_pins.txt holds the pin at which run r12-7's slew ECO stopped with DRT-1231, in the same form.
# crossing/eco_shift_pins.txt holds the pins at which run r12-2's shift hold ECO stopped with DRT-1231, one per
# line, as the router named them; the ECO takes their wires off from its first attempt on (HOLD_ECO_PINS_FILE in
# the Makefile).

# The stages, each through the flow's own rule in the release's build folder, on the grade's thread counts: 8 up to
# global route, R12_ROUTE_THREADS from detailed route on. The router's result depends on its thread count, and the
# stamps do not record it, so the count is fixed here for every build of the release.
R12_ROUTE_THREADS = 14
R12_EARLY_STAGES = synth place cts grt
R12_LATE_STAGES = route eco final gds
$(addprefix r12-,$(R12_EARLY_STAGES)): r12-%: $(R12_SRC)/.applied
	$(call r12_make,$*)
$(addprefix r12-,$(R12_LATE_STAGES)): r12-%: $(R12_SRC)/.applied
	$(call r12_make,grt)
	$(call r12_make,$*) THREADS=$(R12_ROUTE_THREADS)

# Sign-off of release 1.2: the sign-off command, the project's own checks and the views, all run before the verdict
.PHONY: r12-signoff r12-own-checks r12-views r12
R12_MAKE_EXTRA ?=
r12-own-checks: r12-gds
	$(PYTHON) scripts/own_checks.py --build $(R12_BUILD) --pending signoff/pending-1.2 \
	  --make-args "$(R12_FLOW) $(R12_MAKE_EXTRA)"

r12-views: r12-gds
	$(call r12_make,views check-views) $(R12_MAKE_EXTRA)

r12-signoff: r12-gds
	status=0; signoff run signoff/ste_1_2.toml -D build=$(R12_BUILD) || status=1; \
	  $(MAKE) --no-print-directory r12-own-checks || status=1; \
	  $(MAKE) --no-print-directory r12-views || status=1; exit $$status

r12: r12-signoff

# The reset crossing check on the synthesized netlist of release 1.2, and on release 1.1's, where it fails on the
# faults that 1.2 mends
RESET_CROSSING_CHECK = $(PYTHON) scripts/reset_crossing_check.py
# Each reads the Liberty files that its synthesis unpacked into its own build folder.
r12-reset-crossings: r12-synth
	$(RESET_CROSSING_CHECK) $(R12_BUILD)/synth.v --liberty $(subst $(LIB_DIR),$(R12_BUILD)/lib,$(SETUP_LIBS)) \
	  $(MACRO_LIBS)
r12-reset-crossings-1-1: r11-synth
	$(RESET_CROSSING_CHECK) $(R11_SYNTH)/synth.v --liberty $(subst $(LIB_DIR),$(R11_SYNTH)/lib,$(SETUP_LIBS)) \
	  $(MACRO_LIBS)

# CI of release 1.2: the patched sources' model tests, the sign-off command's source checks, and the reset
# crossing check on the synthesized netlist
r12-ci: $(R11_SRC)/.applied $(R12_SRC)/.applied
	cd $(R12_SRC) && $(PYTHON) -m pytest -q tests/test_model.py && $(PYTHON) model/gen_cases.py --check
	signoff run signoff/ste_1_2.toml --only lock,design,bench
	$(MAKE) --no-print-directory r12-reset-crossings
	$(MAKE) --no-print-directory r12-fifo-stress r12-fifo-restart-bad R12_FIFO_SEEDS=30
	$(MAKE) --no-print-directory r12-reset-edges r12-reset-edges-bad
	$(MAKE) --no-print-directory r12-bridge-reset r12-bridge-reset-bad r12-bridge-reset-mutant

# Stress bench of release 1.2's trace FIFO: random clocks, traffic and reset pulses, run with the block's
# synchronizer and with a model whose first stage resolves an input that changed within 100 ps of the edge one edge
# late at random (tests/fifo/synchronizer_late.sv). R12_FIFO_SEEDS seeds of each, 300 reset pulses a seed.
R12_FIFO_SEEDS ?= 100
R12_FIFO_DIR = $(R12_DIR)/fifo_stress
R12_FIFO_RTL = $(addprefix $(R12_SRC)/rtl/,trace_fifo.sv reset_synchronizer.sv clock_gate.sv memory_64x64.sv) \
  $(R12_SRC)/tb/macros/fakeregfile_64x64.sv
.PHONY: r12-fifo-stress r12-fifo-restart-bad
# Each seed runs once with the default tclk range and 300 pulses, and once with tclk from 500 to 9,000 ps, 100
# pulses and the restart checked after every pulse (+restart=1): the read side must take words again after each
# reset at every clock ratio.
R12_FIFO_RESTART = +resets=100 +tclk_min_ps=500 +tclk_max_ps=9000 +restart=1
r12-fifo-stress: $(R12_SRC)/.applied
	@mkdir -p $(R12_FIFO_DIR)
	rm -f $(R12_FIFO_DIR)/*.vvp
	iverilog -g2012 -o $(R12_FIFO_DIR)/block.vvp -s trace_fifo_stress_tb tests/fifo/trace_fifo_stress_tb.sv \
	  $(R12_FIFO_RTL) $(R12_SRC)/rtl/synchronizer.sv
	iverilog -g2012 -o $(R12_FIFO_DIR)/late.vvp -s trace_fifo_stress_tb tests/fifo/trace_fifo_stress_tb.sv \
	  $(R12_FIFO_RTL) tests/fifo/synchronizer_late.sv
	@status=0; for model in block late; do for run in mixed restart; do passed=0; \
	  if [ $$run = mixed ]; then args="+resets=300"; else args="$(R12_FIFO_RESTART)"; fi; \
	  for seed in $$(seq 1 $(R12_FIFO_SEEDS)); do \
	    vvp -n $(R12_FIFO_DIR)/$$model.vvp +seed=$$seed $$args >$(R12_FIFO_DIR)/$$model.$$run.$$seed.log 2>&1; \
	    if grep -q "^FIFO-STRESS PASS" $(R12_FIFO_DIR)/$$model.$$run.$$seed.log; then passed=$$((passed + 1)); \
	    else status=1; echo "r12-fifo-stress: $$model synchronizer, $$run, seed $$seed:"; \
	      grep -m 5 "FAIL" $(R12_FIFO_DIR)/$$model.$$run.$$seed.log || echo "  no verdict line"; fi; done; \
	  echo "r12-fifo-stress: $$model synchronizer, $$run: $$passed of $(R12_FIFO_SEEDS) seeds pass"; done; done; \
	  if [ $$status -eq 0 ]; then echo "r12-fifo-stress: PASS"; else echo "r12-fifo-stress: FAIL"; fi; exit $$status

# The restart runs on a copy of the FIFO whose read side acknowledges a clear request during its own reset, as
# ca6b00d's did: passes only if the bench fails there
r12-fifo-restart-bad: $(R12_SRC)/.applied
	@mkdir -p $(R12_FIFO_DIR)/bad
	$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); old = "clear_acknowledge <= clear_request_seen & ~read_reset;"; \
	  assert text.count(old) == 1, "the acknowledge not found"; \
	  open(sys.argv[2], "w").write(text.replace(old, "clear_acknowledge <= clear_request_seen;"))' \
	  $(R12_SRC)/rtl/trace_fifo.sv $(R12_FIFO_DIR)/bad/trace_fifo.sv
	iverilog -g2012 -o $(R12_FIFO_DIR)/bad.vvp -s trace_fifo_stress_tb tests/fifo/trace_fifo_stress_tb.sv \
	  $(R12_FIFO_DIR)/bad/trace_fifo.sv $(filter-out %/trace_fifo.sv,$(R12_FIFO_RTL)) $(R12_SRC)/rtl/synchronizer.sv
	@failed=0; for seed in $$(seq 1 10); do \
	  vvp -n $(R12_FIFO_DIR)/bad.vvp +seed=$$seed $(R12_FIFO_RESTART) >$(R12_FIFO_DIR)/bad/$$seed.log 2>&1; \
	  grep -q "^FIFO-STRESS PASS" $(R12_FIFO_DIR)/bad/$$seed.log || failed=$$((failed + 1)); done; \
	  echo "r12-fifo-restart-bad: the restart runs fail on $$failed of 10 seeds of the copy"; test $$failed -gt 0

# Reset edges of release 1.2 on its RTL: trst_n and mrst_n pulsed 40 times at random, off the clocks' edges, and the
# edges at which each domain sees them counted against the interface specification's figures
# (tests/resets/reset_edges_tb.sv). r12-reset-edges-bad runs the bench on a copy whose mclk copy of trst_n passes
# three flops instead of two, and passes only if the bench fails there.
R12_EDGES_DIR = $(R12_DIR)/reset_edges
r12_rtl_files = $(shell $(PYTHON) -c 'import json, os, sys; d = os.path.dirname(sys.argv[1]); \
  print(" ".join(f if os.path.isfile(f) else os.path.normpath(os.path.join(d, f)) \
  for f in json.load(open(sys.argv[1]))["files"]))' \
  $(R12_SRC)/design.json)
.PHONY: r12-reset-edges r12-reset-edges-bad
r12-reset-edges: $(R12_SRC)/.applied
	@mkdir -p $(R12_EDGES_DIR)
	rm -f $(R12_EDGES_DIR)/good.vvp
	iverilog -g2012 -o $(R12_EDGES_DIR)/good.vvp -s reset_edges_tb $(r12_rtl_files) $(R12_SRC)/tb/macros/*.sv \
	  tests/resets/reset_edges_tb.sv 2>&1 | grep -v "sorry: constant selects" || true
	vvp -n $(R12_EDGES_DIR)/good.vvp | tee $(R12_EDGES_DIR)/good.log
	grep -q "^RESET-EDGES PASS" $(R12_EDGES_DIR)/good.log

r12-reset-edges-bad: $(R12_SRC)/.applied
	@mkdir -p $(R12_EDGES_DIR)/bad
	rm -f $(R12_EDGES_DIR)/bad.vvp
	$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); old = ".STAGES      (2),\n    .RESET_VALUE (1'"'"'b1)\n  ) trace_down_sync"; \
	  assert text.count(old) == 1, "trace_down_sync not found"; \
	  open(sys.argv[2], "w").write(text.replace(old, old.replace("(2)", "(3)")))' \
	  $(R12_SRC)/rtl/ste.sv $(R12_EDGES_DIR)/bad/ste.sv
	iverilog -g2012 -o $(R12_EDGES_DIR)/bad.vvp -s reset_edges_tb \
	  $(filter-out %/rtl/ste.sv,$(r12_rtl_files)) $(R12_EDGES_DIR)/bad/ste.sv $(R12_SRC)/tb/macros/*.sv \
	  tests/resets/reset_edges_tb.sv 2>&1 | grep -v "sorry: constant selects" || true
	vvp -n $(R12_EDGES_DIR)/bad.vvp > $(R12_EDGES_DIR)/bad.log
	head -5 $(R12_EDGES_DIR)/bad.log
	grep -q "^RESET-EDGES FAIL" $(R12_EDGES_DIR)/bad.log
	@echo "r12-reset-edges-bad: the bench fails on the copy with a three-flop trace_down_sync, as it must"

# Register writes across short mclk resets on release 1.2's RTL (tests/resets/bridge_reset_tb.sv): 1,360 trials of
# a write with an mrst_n pulse of 1 to 50 ns around its acknowledge, each access performed once and read back as
# the interface specification's Resets section gives it; run with the block's synchronizer and with the model that
# resolves an input changed within 100 ps of the edge one edge late at random (the bench's file comes first, so that
# its timescale holds for the model). r12-bridge-reset-bad runs the bench with release 1.1's register bridge, and
# passes only if the bench fails there.
R12_BRIDGE_DIR = $(R12_DIR)/bridge_reset
.PHONY: r12-bridge-reset r12-bridge-reset-bad
r12-bridge-reset: $(R12_SRC)/.applied
	@mkdir -p $(R12_BRIDGE_DIR)
	rm -f $(R12_BRIDGE_DIR)/*.vvp
	iverilog -g2012 -o $(R12_BRIDGE_DIR)/block.vvp -s bridge_reset_tb tests/resets/bridge_reset_tb.sv \
	  $(r12_rtl_files) $(R12_SRC)/tb/macros/*.sv 2>&1 | grep -v "sorry: constant selects" || true
	iverilog -g2012 -o $(R12_BRIDGE_DIR)/late.vvp -s bridge_reset_tb tests/resets/bridge_reset_tb.sv \
	  $(filter-out %/rtl/synchronizer.sv,$(r12_rtl_files)) tests/fifo/synchronizer_late.sv $(R12_SRC)/tb/macros/*.sv \
	  2>&1 | grep -v "sorry: constant selects" || true
	@status=0; for model in block late; do \
	  vvp -n $(R12_BRIDGE_DIR)/$$model.vvp >$(R12_BRIDGE_DIR)/$$model.log 2>&1; \
	  grep -m 5 "FAIL" $(R12_BRIDGE_DIR)/$$model.log; \
	  echo "r12-bridge-reset: $$model synchronizer: $$(grep -m 1 '^BRIDGE-RESET' $(R12_BRIDGE_DIR)/$$model.log || echo 'no verdict line')"; \
	  grep -q "^BRIDGE-RESET PASS" $(R12_BRIDGE_DIR)/$$model.log || status=1; done; exit $$status

# The bridge bench with another register bridge in place of 1.2's: name, file; it succeeds only if the bench fails
bridge_bench_fails = rm -f $(R12_BRIDGE_DIR)/$(1).vvp; \
	iverilog -g2012 -o $(R12_BRIDGE_DIR)/$(1).vvp -s bridge_reset_tb tests/resets/bridge_reset_tb.sv \
	  $(filter-out %/rtl/register_bridge.sv,$(r12_rtl_files)) $(2) \
	  $(R12_SRC)/tb/macros/*.sv 2>&1 | grep -v "sorry: constant selects" || true; \
	vvp -n $(R12_BRIDGE_DIR)/$(1).vvp >$(R12_BRIDGE_DIR)/$(1).log 2>&1 || true; \
	tail -n 2 $(R12_BRIDGE_DIR)/$(1).log; \
	grep -q "^BRIDGE-RESET FAIL" $(R12_BRIDGE_DIR)/$(1).log
r12-bridge-reset-bad: $(R12_SRC)/.applied $(R11_SRC)/.applied
	@mkdir -p $(R12_BRIDGE_DIR)
	$(call bridge_bench_fails,bad,$(R11_SRC)/rtl/register_bridge.sv)
	@echo "r12-bridge-reset-bad: the bench fails with release 1.1's register bridge, as it must"

# r12-bridge-reset-mutant runs the bench on a copy of 1.2's register bridge with the sign-off command's control
# mutant 103, which survives the locked bench: the clear of request_stale inverted, so that mclk starts an access
# at once after its reset. It passes only if the copy differs from the source in that one line and the bench fails.
R12_BRIDGE_MUTANT = request_stale <= request_stale & ~(reset_viewed & ~reset_view_seen);
.PHONY: r12-bridge-reset-mutant
r12-bridge-reset-mutant: $(R12_SRC)/.applied
	@mkdir -p $(R12_BRIDGE_DIR)/mutant
	$(PYTHON) -c 'import sys; text = open(sys.argv[1]).read(); line = sys.argv[2]; \
	  assert text.count(line) == 1, "the line of mutant 103 is not in the source once"; \
	  open(sys.argv[3], "w").write(text.replace(line, line.replace("& ~(", "& (")))' \
	  $(R12_SRC)/rtl/register_bridge.sv '$(R12_BRIDGE_MUTANT)' $(R12_BRIDGE_DIR)/mutant/register_bridge.sv
	test "$$(diff $(R12_SRC)/rtl/register_bridge.sv $(R12_BRIDGE_DIR)/mutant/register_bridge.sv | grep -c '^>')" = 1
	$(call bridge_bench_fails,mutant,$(R12_BRIDGE_DIR)/mutant/register_bridge.sv)
	@echo "r12-bridge-reset-mutant: the bench fails on mutant 103 of the register bridge, as it must"

# Worst setup paths at SS through the FIFO's flags and from the foreign reset copies, at a stage of release 1.2
# (R12_STAGE, default final), by grade/worst_classes.tcl with the classes of crossing/flag_classes.tcl
R12_STAGE ?= final
.PHONY: r12-flag-paths r12-flag-paths-run
r12-flag-paths:
	$(call r12_make,r12-flag-paths-run) R12_STAGE=$(R12_STAGE)
r12-flag-paths-run: $(SETUP_LIBS) $(HOLD_LIBS)
	WORST_CLASS_DB=$(BUILD_DIR)/$(R12_STAGE).odb WORST_CLASS_OUT=$(BUILD_DIR)/$(R12_STAGE)_flag_paths.rpt \
	  WORST_CLASS_SET=crossing/flag_classes.tcl \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/$(R12_STAGE)_flag_paths.log grade/worst_classes.tcl
