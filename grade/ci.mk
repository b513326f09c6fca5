# CI of the 1.2 GHz grade

.PHONY: grade-1200-ci

# Check the grade's sources, place them and check the placed design
# The grade's design description takes its testbench, cases and model from 1.1's copy of the sources, so that
# copy is made first. ci-place runs through the sub-make, so that its checks and their own sub-makes see the
# grade's settings.
grade-1200-ci: $(R11_SRC)/.applied $(G12_SRC)/.applied
	@echo "grade-1200-ci: sign-off source checks"
	signoff run signoff/ste_1200.toml --only lock,design,bench
	@echo "grade-1200-ci: flow through global placement in $(G12_BUILD)"
	$(call g12_make,ci-place)
	@echo "grade-1200-ci: early sign-off on the placed database"
	signoff run signoff/ste_1200.toml --early $(G12_BUILD)/global_place.odb
