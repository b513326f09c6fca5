# Release 2.0: the 1.2 GHz speed grade
# Release 1.1's sources (1.0's RTL with 1.1's patches), with the grade's own RTL patch after them, built anew by
# this flow in a build folder of their own, with mclk at 833 ps. The outline and pins are 1.0's, so that the grade
# drops into the same place in the top. Every setting that differs from 1.0's is passed on the sub-make's command
# line below, so that 1.0's and 1.1's stages and stamps stay as they are.

G12_DIR ?= build/g12
G12_SRC = $(G12_DIR)/src
G12_BUILD = $(G12_DIR)/ste
G12_PATCHES = $(R11_PATCHES) grade/rtl.patch
G12_SDC = constraints/ste_1200_func.sdc
G12_SCHEDULE = grade/skew_schedule.csv

# The grade's settings for the flow's stages
# FLOORPLAN_DIE_SIZE: release 1.0's outline, 178.20 x 89.10 um, which 1.0's floorplan sized from its netlist.
# G12_DONT_USE: SLVT flip-flops and latches are barred, because their faster clock-to-output and longer scan-input
# hold ate a scan hop's whole FF hold margin in run g12-1, and the repairs swap them after the last shift-mode check.
# RC_FILE: global route's estimate corrected against extraction (runs/estimate_correlation.rst). Placement's
# estimate stays the platform's. ROUTE_SETUP_MARGIN: the largest optimistic error of the corrected estimate over
# the worst 500 endpoints, 43.1 ps on route-11, against 80 ps without the correction.
# GRT_SCRIPT: the flow's global route with the balancing's upstream moves made after its buffers (EST-0104 in g12-2).
G12_DONT_USE = $(DONT_USE_CELLS) *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
G12_FLOW = DESIGN_JSON=$(G12_SRC)/design.json BUILD_DIR=$(G12_BUILD) SDC_FILE=$(G12_SDC) \
  SKEW_SCHEDULE=$(G12_SCHEDULE) SYNTH_CLOCK_PERIOD_PS=833 'FLOORPLAN_DIE_SIZE=178.2 89.1' \
  'DONT_USE_CELLS=$(G12_DONT_USE)' RC_FILE=grade/estimate_rc.tcl ROUTE_SETUP_MARGIN=45 \
  GRT_SCRIPT=grade/global_route.tcl
g12_make = $(MAKE) --no-print-directory $(1) $(G12_FLOW)

.PHONY: grade-1200-src grade-1200-synth grade-1200-place grade-1200-cts grade-1200-grt grade-1200-route \
  grade-1200-eco grade-1200-final grade-1200-gds grade-1200-worst-paths

# Copy the sources and apply 1.1's patches and the grade's
# The bench keeps the design description's clocks, since the locked cases are planned at 1.0's mclk period, and
# only the flow's constraints are pointed at the grade's. 1.1's bench patch points the bench, its cases and the
# model at 1.1's copy, which holds the same files, so that copy is made first.
$(G12_SRC)/.applied: $(G12_PATCHES) $(R11_SOURCES) $(R11_SRC)/.applied
	$(call copy_patched_sources,$(G12_SRC),$(G12_PATCHES),grade-1200)
	$(PYTHON) -c 'import json, sys; path, sdc = sys.argv[1:]; design = json.load(open(path)); \
	  design["flow"]["sdc"] = [sdc]; open(path, "w").write(json.dumps(design, indent=2) + "\n")' \
	  $(G12_SRC)/design.json $(G12_SDC)
	touch $@

grade-1200-src: $(G12_SRC)/.applied

# The stages, each through the flow's own rule in the grade's build folder
# The targets are phony, since the sub-make's stamps decide what reruns. The stages up to global route run on the
# flow's 8 threads. Detailed route and the stages after it run on G12_ROUTE_THREADS, after global route has been
# made on 8, since detailed route took about 4 hours on 8 threads at this size. The router's result depends on its
# thread count, and the stamps do not record it, so the count is fixed here for every build of the grade.
G12_ROUTE_THREADS = 14
G12_EARLY_STAGES = synth place cts grt
G12_LATE_STAGES = route eco final gds
$(addprefix grade-1200-,$(G12_EARLY_STAGES)): grade-1200-%: $(G12_SRC)/.applied
	$(call g12_make,$*)
$(addprefix grade-1200-,$(G12_LATE_STAGES)): grade-1200-%: $(G12_SRC)/.applied
	$(call g12_make,grt)
	$(call g12_make,$*) THREADS=$(G12_ROUTE_THREADS)

# Sign-off of the grade: the sign-off command, the project's own checks and the views, all run before the verdict
# G12_MAKE_EXTRA passes more arguments to the own checks' and the views' make runs, for example -o FILE for each
# database of a build whose stamps predate a change of the copied sources.
.PHONY: grade-1200-signoff grade-1200-own-checks grade-1200-views grade-1200
G12_MAKE_EXTRA ?=
grade-1200-own-checks: grade-1200-gds
	$(PYTHON) scripts/own_checks.py --build $(G12_BUILD) --pending signoff/pending-2.0 \
	  --make-args "$(G12_FLOW) $(G12_MAKE_EXTRA)"

grade-1200-views: grade-1200-gds
	$(call g12_make,views check-views) $(G12_MAKE_EXTRA)

grade-1200-signoff: grade-1200-gds
	status=0; signoff run signoff/ste_1200.toml -D build=$(G12_BUILD) || status=1; \
	  $(MAKE) --no-print-directory grade-1200-own-checks || status=1; \
	  $(MAKE) --no-print-directory grade-1200-views || status=1; exit $$status

grade-1200: grade-1200-signoff

# Global route's estimate against extraction: the fit on route-11's build (1.0) that writes grade/estimate_rc.tcl,
# and its check on eco-6's (1.1), each into a scratch folder of its own
G12_ESTIMATE = $(G12_DIR)/estimate
ESTIMATE_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -python grade/estimate_fit.py
.PHONY: grade-1200-estimate-fit grade-1200-estimate-check
grade-1200-estimate-fit:
	$(ESTIMATE_RUN) fit --name route-11 --db build/ste/grt.odb --routed build/ste/route.odb --spef build/ste/route.spef \
	  --rc grade/estimate_rc.tcl --work $(G12_ESTIMATE)/route-11 --report $(G12_ESTIMATE)/route-11/report.txt
grade-1200-estimate-check:
	$(ESTIMATE_RUN) check --name eco-6 --db build/r11/ste/final.odb --spef build/r11/ste/final.spef \
	  --rc grade/estimate_rc.tcl --work $(G12_ESTIMATE)/eco-6 --report $(G12_ESTIMATE)/eco-6/report.txt

# The same check on the grade's own final database and its extraction, in a sub-make with the grade's settings and
# constraints; G12_RUN names the run in the report
G12_RUN ?= grade
.PHONY: grade-1200-estimate-grade grade-1200-estimate-grade-run
grade-1200-estimate-grade:
	$(call g12_make,grade-1200-estimate-grade-run) G12_RUN=$(G12_RUN)
grade-1200-estimate-grade-run: $(SETUP_LIBS) $(HOLD_LIBS)
	$(ESTIMATE_RUN) check --name $(G12_RUN) --db $(BUILD_DIR)/final.odb --spef $(BUILD_DIR)/final.spef \
	  --rc grade/estimate_rc.tcl --work $(BUILD_DIR)/estimate --report $(BUILD_DIR)/estimate/report.txt

# Worst paths by class at a stage (G12_STAGE, default place), at SS in function
# The report runs in a sub-make with the grade's settings, so that the timing views are read from the grade's own
# build folder and not from 1.0's.
G12_STAGE ?= place
.PHONY: grade-1200-worst-paths-run
grade-1200-worst-paths:
	$(call g12_make,grade-1200-worst-paths-run) G12_STAGE=$(G12_STAGE)
grade-1200-worst-paths-run: $(SETUP_LIBS) $(HOLD_LIBS)
	WORST_CLASS_DB=$(BUILD_DIR)/$(G12_STAGE).odb WORST_CLASS_OUT=$(BUILD_DIR)/$(G12_STAGE)_classes.rpt \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/$(G12_STAGE)_classes.log grade/worst_classes.tcl

# CI of the grade
include grade/ci.mk
