SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS_ALL := esu_lane esu_mem esu_top

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

help:
	@echo "make ci          checks run on every landing"
	@echo "make function    lock, design and bench at every level"
	@echo "make early       constraints of every level before routing"
	@echo "make signoff     every level from RTL to GDS, then sign-off"
	@echo "make model       protocol models"

# function checks
SIGNOFF_FUNCTION := lock,design,bench,mutants
signoff_out = build/signoff/$(1)-$(2)

function: $(addprefix function-,$(LEVELS_ALL))
function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(call signoff_out,$*,function)

# constraints before routing, on each level's placed database or netlist
EARLY_esu_mem := build/esu_mem/place.def
EARLY_esu_lane := build/esu_lane/place.def
EARLY_esu_top := build/esu_top/place.def
early: $(addprefix early-,$(LEVELS_ALL))
.SECONDEXPANSION:
early-%: $$(EARLY_$$*)
	signoff run signoff/$*.toml --early $(EARLY_$*) --out $(call signoff_out,$*,early)

# generated weight table matches its generator
weight-table-check:
	python3 model/weight_table.py --check

# every landing: function checks at each level, the memory partition through
# placement with its equivalence proof, constraints before routing, and the
# floorplan and scan targets
ci:
	$(MAKE) -j3 function
	$(MAKE) weight-table-check
	$(MAKE) esu_mem-place esu_mem-eqcheck
	$(MAKE) esu_lane-place esu_lane-abstract esu_mem-abstract
	$(MAKE) esu_top-place
	$(MAKE) floorplan-check floorplan-selftest-esu_mem
	$(MAKE) early
	@echo "ci: every step passed"

.PHONY: help function early ci weight-table-check
