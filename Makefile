SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS_ALL := esu_lane esu_mem esu_top

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include eco/eco.mk

help:
	@echo "make ci          checks run on every landing"
	@echo "make function    lock, design and bench at every level"
	@echo "make early       constraints of every level before routing"
	@echo "make signoff     every level of both speed grades from RTL to GDS, then sign-off and the own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC of every level, the grade 1200's in build/handoff_1200"
	@echo "make handoff-sdc self-contained constraints of every level, mode and corner, proved against the flow's"
	@echo "make view-check  the timing views of the top and its partitions against flat timing, in both modes at SS and FF"
	@echo "make release     make signoff with the release bars from an empty build, then the hand-off and view checks"
	@echo "make model       protocol models"
	@echo "make pin-check   the pins of esu_top, esu_top_eco and esu_top_1200 against constraints/esu_top.pins.csv"
	@echo "make pin-check-placed  the same on both grades' placed tops, for ci"
	@echo "make pin-table-check   the pin table generated again from the released base top, byte for byte,"
	@echo "                       on a build of commit 2c1e5fd only"
	@echo "make pin-check-selftest and pin-table-selftest must see the check fail and the generator refuse"
	@echo
	@echo "The speed grade 1200 has targets of its own, named as the base grade's with -1200 added:"
	@echo "make signoff-1200, handoff-1200, handoff-sdc-1200, handoff-sdc-check-1200, view-check-1200 and"
	@echo "integration-figures-1200 (the tables of the integration notes' section Speed grade 1200), and"
	@echo "the own checks flat-timing-1200, scan-sim-1200, reset-sim-1200, equiv-1200, floorplan-check-1200,"
	@echo "vt-share-1200, hold-buffers-1200 and scan-ports-1200, all of them in make checks-1200. Each has a selftest"
	@echo "(flat-timing-1200-selftest and so on, all in make checks-1200-selftest) that must see it fail."
	@echo "make port-registers-1200 and esu_top_1200-clock-figures report the distance from each port to its"
	@echo "register and the clock's insertion, skew and slacks after the tree."

# function checks
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
signoff_out = build/signoff/$(1)-$(2)

# Revision 2 of the top and the grade's top are checked on the patched copy of the sources. The grade's
# RTL is the base grade's, whose coverage and mutants stand for both.
function: $(addprefix function-,$(LEVELS_ALL) esu_top_eco $(GRADE_LEVELS))
function-esu_top_eco function-esu_top_1200: eco-sources
$(addprefix function-,$(GRADE_LEVELS)): SIGNOFF_FUNCTION := lock,design,bench
function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(call signoff_out,$*,function)

# constraints before routing, on each level's placed database or netlist
EARLY_esu_mem := build/esu_mem/place.def
EARLY_esu_lane := build/esu_lane/place.def
EARLY_esu_top := build/esu_top/place.def
EARLY_esu_top_eco := build/esu_top_eco/synth.v
$(foreach level,$(GRADE_LEVELS),$(eval EARLY_$(level) := build/$(level)/place.def))
early: $(addprefix early-,$(LEVELS_ALL) esu_top_eco $(GRADE_LEVELS))
.SECONDEXPANSION:
early-%: $$(EARLY_$$*)
	signoff run signoff/$*.toml --early $(EARLY_$*) --out $(call signoff_out,$*,early)

# generated weight table matches its generator
weight-table-check:
	python3 model/weight_table.py --check

# every landing: function checks at each level, the memory partition through
# placement with its equivalence proof, constraints before routing, and the
# floorplan and scan targets and the placed tops' pins, for both speed grades
# The function runs go one level at a time. Each already runs its benches on every core, and under
# three at once the memory partition's mutant run once failed to start a bench (Text file busy).
ci:
	$(MAKE) function
	$(MAKE) weight-table-check
	$(MAKE) esu_mem-place esu_mem-equiv
	$(MAKE) esu_lane-place esu_lane-abstract esu_mem-abstract
	$(MAKE) esu_top-place
	$(MAKE) -j2 esu_lane_1200-place esu_mem_1200-place
	$(MAKE) esu_lane_1200-abstract esu_mem_1200-abstract
	$(MAKE) esu_top_1200-place
	$(MAKE) floorplan-check floorplan-selftest-esu_mem
	$(MAKE) floorplan-check-1200
	$(MAKE) pin-check-placed pin-check-selftest scan-ports-1200-selftest
	$(MAKE) early
	@echo "ci: every step passed"

.PHONY: help function early ci weight-table-check

# threshold-voltage mix of the final netlists, the lane counted once a copy
FINAL_NETLISTS := esu_lane=build/esu_lane/final.v*4 esu_mem=build/esu_mem/final.v esu_top=build/esu_top/final.v
vt-share: build/esu_lane/final.v build/esu_mem/final.v build/esu_top/final.v
	python3 scripts/vt_share.py $(FINAL_NETLISTS)
vt-share-selftest:
	@if python3 scripts/vt_share.py over=tests/cases/vt_share_over.v; then echo "MISSED vt_share_over"; exit 1; fi

# every level from RTL to GDS, then sign-off and the own checks
# The partitions are signed off while the top is built. The top's whole run takes most of the memory
# and runs alone. Every step runs, and any failure fails the target at the end.
# Revision 2 of the top is built on revision 1's routed top and signed off after it.
OWN_CHECKS := equiv esu_top_eco-equiv flat-timing flat-timing-eco scan-sim scan-sim-eco reset-sim reset-sim-eco eco-gate-sim floorplan-check vt-share \
    pin-check-esu_top pin-check-esu_top_eco
SIGNOFF_FLAGS :=
signoff:
	$(MAKE) -j2 esu_mem-final esu_lane-final
	$(MAKE) esu_mem-abstract esu_lane-abstract
	@status=0; \
	$(MAKE) -k -j3 signoff-esu_lane signoff-esu_mem esu_top-final || status=1; \
	$(MAKE) eco-sources esu_top_eco-synth esu_top_eco-final || status=1; \
	$(MAKE) signoff-esu_top || status=1; \
	$(MAKE) signoff-esu_top_eco || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	$(MAKE) signoff-1200 || status=1; \
	exit $$status

# the speed grade 1200 on its own, as the base grade is built and signed off
OWN_CHECKS_1200 := equiv-1200 flat-timing-1200 scan-sim-1200 reset-sim-1200 floorplan-check-1200 vt-share-1200 hold-buffers-1200 \
    scan-ports-1200 pin-check-esu_top_1200
signoff-1200:
	$(MAKE) -j2 esu_mem_1200-final esu_lane_1200-final
	$(MAKE) esu_mem_1200-abstract esu_lane_1200-abstract
	@status=0; \
	$(MAKE) eco-sources || status=1; \
	$(MAKE) -k -j3 signoff-esu_lane_1200 signoff-esu_mem_1200 esu_top_1200-final || status=1; \
	$(MAKE) signoff-esu_top_1200 || status=1; \
	for check in $(OWN_CHECKS_1200); do \
	    $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

signoff-%:
	signoff run signoff/$*.toml -j 4 $(SIGNOFF_FLAGS)

signoff-esu_top_eco:
	signoff run signoff/esu_top_eco.toml -j 4 $(SIGNOFF_FLAGS)

# hand-off views
# The abstracts are made in a second make, which finds the final databases and takes its views from them.
# A missing or empty view stops the target, and MANIFEST lists every file with its size and checksum.
# The constraints are generated from each level's final layout, one file a mode and corner, and each
# must match the flow's own in slack and read on its own in the open timer. Revision 2 of the top
# ships its layout, netlist, parasitics and constraints beside revision 1's views.
HANDOFF := build/handoff
handoff_views = final.gds final.v final.spef $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib
handoff:
	$(MAKE) -j2 esu_mem-final esu_lane-final
	$(MAKE) esu_mem-abstract esu_lane-abstract
	$(MAKE) esu_top-final $(foreach level,$(LEVELS_ALL),build/$(level)/final.spef)
	$(MAKE) esu_top_eco-final
	$(MAKE) esu_top-abstract
	$(MAKE) handoff-collect
	$(MAKE) handoff-1200

handoff-collect:
	$(MAKE) handoff-sdc
	rm -rf $(HANDOFF)
	@for level in $(LEVELS_ALL) esu_top_eco; do \
	    mkdir -p $(HANDOFF)/$$level; \
	    views="$(call handoff_views,$${level})"; \
	    [ $$level != esu_top_eco ] || views="final.gds final.v final.spef"; \
	    for view in $$views $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$${level}.$(mode).$(corner).sdc)); do \
	        file=$$( [[ $$view == *.sdc ]] && echo $(HANDOFF_SDC_DIR)/$$view || echo $(HANDOFF_VIEWS)/$$level/$$view ); \
	        [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	        cp $$file $(HANDOFF)/$$level/; \
	    done; \
	done
	$(MAKE) handoff-sdc-check
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | while read file; do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d ' ' -f 1)"; \
	done > MANIFEST
	@cat $(HANDOFF)/MANIFEST

# release: sign-off with the release bars from an empty build folder, then the views of the same build
# and the top's timing view against flat timing
release:
	@[ -z "$$(ls -A build/ 2> /dev/null)" ] || { echo "release: the build folder must start empty"; exit 1; }
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff
	$(MAKE) view-check
	$(MAKE) view-check-1200

# hand-off views of the speed grade 1200, in a folder and MANIFEST of their own
GRADE_HANDOFF := build/handoff_1200
handoff-1200:
	$(MAKE) -j2 esu_mem_1200-final esu_lane_1200-final
	$(MAKE) esu_mem_1200-abstract esu_lane_1200-abstract
	$(MAKE) eco-sources
	$(MAKE) esu_top_1200-final $(foreach level,$(GRADE_LEVELS),build/$(level)/final.spef)
	$(MAKE) esu_top_1200-abstract
	$(MAKE) handoff-collect-1200

handoff-collect-1200:
	$(MAKE) handoff-sdc-1200
	rm -rf $(GRADE_HANDOFF)
	@for level in $(GRADE_LEVELS); do \
	    design=$${level%_1200}; \
	    mkdir -p $(GRADE_HANDOFF)/$$level; \
	    for view in $(call handoff_views,$${design}) $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$${level}.$(mode).$(corner).sdc)); do \
	        file=$$( [[ $$view == *.sdc ]] && echo $(HANDOFF_SDC_DIR)/$$view || echo $(HANDOFF_VIEWS)/$$level/$$view ); \
	        [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	        cp $$file $(GRADE_HANDOFF)/$$level/; \
	    done; \
	done
	$(MAKE) handoff-sdc-check-1200
	cd $(GRADE_HANDOFF) && find . -type f ! -name MANIFEST | sort | while read file; do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d ' ' -f 1)"; \
	done > MANIFEST
	@cat $(GRADE_HANDOFF)/MANIFEST

$(eval $(call abstract_rules,esu_top))
$(eval $(call abstract_rules,esu_top_1200))

.PHONY: vt-share vt-share-selftest signoff signoff-1200 handoff handoff-collect handoff-1200 handoff-collect-1200 release
