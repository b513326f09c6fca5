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

# Cell Liberty for timing the constraints, with the kit's clock gates mended
# The kit's ICG cells carry a falling-only CLK to GCLK arc under the condition ENA + !ENA SE. With scan_en held
# at 1 in scan shift that condition holds, and OpenSTA then disables the gates' unconditional arc, which alone
# passes the rising edge, so no register behind a gate is clocked. The flow leaves scan_en free instead, but
# the written constraints keep it, so their timing reads copies without the condition, as sign-off does.
VIEWS_LIB_DIR = $(BUILD_DIR)/views_lib
views_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(VIEWS_LIB_DIR)/$(notdir $(lib)),$(lib)))
VIEWS_SETUP_LIBS = $(call views_libs,$(SETUP_LIBS))
VIEWS_HOLD_LIBS = $(call views_libs,$(HOLD_LIBS))
VIEWS_LIBS_ENV = SETUP_LIBS="$(VIEWS_SETUP_LIBS)" HOLD_LIBS="$(VIEWS_HOLD_LIBS)"

$(VIEWS_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib flow/views_liberty.py
	$(PYTHON) flow/views_liberty.py $< $@

# Constraints of each mode, resolved on the final database
$(VIEWS_DIR)/ste_func.sdc: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views_sdc.tcl flow/setup.tcl \
  $(SDC_FILE) $(VIEWS_SETUP_LIBS) $(VIEWS_HOLD_LIBS) | $(VIEWS_DIR)
	$(VIEWS_LIBS_ENV) VIEWS_SDC=$@ $(OPENROAD_RUN) -log $(VIEWS_DIR)/sdc_func.log flow/views_sdc.tcl

$(VIEWS_DIR)/ste_shift.sdc: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/views_sdc.tcl flow/setup.tcl \
  $(SHIFT_SDC_FILE) $(VIEWS_SETUP_LIBS) $(VIEWS_HOLD_LIBS) | $(VIEWS_DIR)
	$(VIEWS_LIBS_ENV) SDC_FILE=$(SHIFT_SDC_FILE) VIEWS_SDC=$@ $(OPENROAD_RUN) -log $(VIEWS_DIR)/sdc_shift.log \
	  flow/views_sdc.tcl

# Read every view back, from CHECK_VIEWS_DIR, with the same Liberty
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
check-views: views
	$(VIEWS_LIBS_ENV) $(PYTHON) scripts/check_views.py --build $(BUILD_DIR) --views $(CHECK_VIEWS_DIR) \
	  --jobs $(THREADS) --sdc func=$(SDC_FILE) --sdc shift=$(SHIFT_SDC_FILE)
