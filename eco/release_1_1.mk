# Release 1.1: per-channel switches, as a functional ECO on release 1.0's final database

R11_DIR ?= build/r11
R11_SRC = $(R11_DIR)/src
R11_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch
R11_SOURCES = design.json $(shell git ls-files rtl tb model tests 2>/dev/null)

.PHONY: r11-src

# Copy the 1.0 sources and apply the patches
# The copy is rebuilt whenever a patch or a 1.0 source changes, so that it never mixes two versions.
$(R11_SRC)/.applied: $(R11_PATCHES) $(R11_SOURCES)
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp --parents $(R11_SOURCES) $(R11_SRC)/
	for patch in $(R11_PATCHES); do \
	  if [ -s $$patch ]; then echo "r11: applying $$patch"; patch -s -p1 -d $(R11_SRC) <$$patch || exit 1; fi; done
	cd $(R11_SRC) && $(PYTHON) model/gen_cases.py
	touch $@

r11-src: $(R11_SRC)/.applied
