# Hand-off views

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS = $(addprefix $(VIEWS_DIR)/,ste.gds ste.lef ste.v ste_pg.v ste_func_ss.lib ste_func_ff.lib ste_ss.spef \
  ste_ff.spef ste_func.sdc ste_shift.sdc)

.PHONY: views check-views
views: $(VIEWS)

# finish.tcl writes the parasitics with the final database
$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb ;

$(VIEWS_DIR):
	mkdir -p $@

# GDS, with the cells' layout merged in by the stream step
$(VIEWS_DIR)/ste.gds: $(BUILD_DIR)/final.gds | $(VIEWS_DIR)
	cp $< $@

# Abstract and netlists
$(VIEWS_DIR)/ste.lef $(VIEWS_DIR)/ste.v $(VIEWS_DIR)/ste_pg.v &: $(BUILD_DIR)/final.odb flow/views_layout.tcl \
  | $(VIEWS_DIR)
	$(OPENROAD_RUN) -log $(VIEWS_DIR)/layout.log flow/views_layout.tcl

# Timing models in func, one corner to a session
$(VIEWS_DIR)/ste_func_%.lib: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views.tcl $(SDC_FILE) \
  | $(VIEWS_DIR) $(SETUP_LIBS) $(HOLD_LIBS)
	VIEWS_CORNER=$* $(OPENROAD_RUN) -log $(VIEWS_DIR)/liberty_$*.log flow/views.tcl

# Parasitics, one file for each corner
# Sign-off extracts its own into its output folder, which every sign-off run empties and which does not
# exist yet when the views are built. final.spef is extracted from the same database with the kit's one
# set of rules, so the files of SS and FF are the same, as are sign-off's own.
$(VIEWS_DIR)/ste_ss.spef $(VIEWS_DIR)/ste_ff.spef: $(BUILD_DIR)/final.spef | $(VIEWS_DIR)
	cp $< $@

# Constraints of each mode, resolved on the final database
$(VIEWS_DIR)/ste_func.sdc: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views_sdc.tcl flow/setup.tcl \
  $(SDC_FILE) | $(VIEWS_DIR) $(SETUP_LIBS) $(HOLD_LIBS)
	VIEWS_SDC=$@ $(OPENROAD_RUN) -log $(VIEWS_DIR)/sdc_func.log flow/views_sdc.tcl

$(VIEWS_DIR)/ste_shift.sdc: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views_sdc.tcl flow/setup.tcl \
  $(SHIFT_SDC_FILE) | $(VIEWS_DIR) $(SETUP_LIBS) $(HOLD_LIBS)
	SDC_FILE=$(SHIFT_SDC_FILE) VIEWS_SDC=$@ $(OPENROAD_RUN) -log $(VIEWS_DIR)/sdc_shift.log flow/views_sdc.tcl

# Read every view back, from CHECK_VIEWS_DIR
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
check-views: views
	$(PYTHON) scripts/check_views.py --build $(BUILD_DIR) --views $(CHECK_VIEWS_DIR) --jobs $(THREADS) \
	  --sdc func=$(SDC_FILE) --sdc shift=$(SHIFT_SDC_FILE)
