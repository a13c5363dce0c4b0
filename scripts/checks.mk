CHECKS_DIR := build/checks
CHECK_LEVELS := esu_lane esu_mem esu_top

# floorplan and scan targets
# The top is read with the partitions' abstracts beside the kit's LEFs.
floorplan_lefs = $(LEF_FILES) $(if $(filter esu_top,$(1)),build/esu_lane/esu_lane.lef build/esu_mem/esu_mem.lef)

floorplan-check: $(addprefix floorplan-check-,$(CHECK_LEVELS))
$(addprefix floorplan-check-,$(CHECK_LEVELS)): floorplan-check-%:
	@mkdir -p $(CHECKS_DIR)/floorplan/$*
	LEVEL=$* LEF_FILES="$(call floorplan_lefs,$*)" openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/floorplan/$*/check.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|FLOORPLAN) " $(CHECKS_DIR)/floorplan/$*/check.log; exit $$status

# Each bad copy must fail its own item, with another line than the good layout gives.
floorplan-selftest: $(addprefix floorplan-selftest-,$(CHECK_LEVELS))
$(addprefix floorplan-selftest-,$(CHECK_LEVELS)): floorplan-selftest-%:
	LEF_FILES="$(call floorplan_lefs,$*)" scripts/floorplan_selftest $* $(CHECKS_DIR)/floorplan/$*

# The top's own items are also tried on a layout generated to the specification's die table, which
# holds until the top itself is placed.
TOP_FIXTURE := $(CHECKS_DIR)/floorplan/top_fixture
floorplan-selftest-fixture:
	python3 scripts/make_top_fixture.py --out $(TOP_FIXTURE)/layout
	LEF_FILES="$(LEF_FILES) $(TOP_FIXTURE)/layout/esu_lane.lef $(TOP_FIXTURE)/layout/esu_mem.lef" \
	    scripts/floorplan_selftest esu_top $(TOP_FIXTURE) $(TOP_FIXTURE)/layout

# four-state reset simulation
reset-sim:
	SIM_RUN="$(SIM) $(SIM_FLAGS)" scripts/reset_sim $(CHECKS_DIR)/reset_sim/rtl

# Each patch removes one reset, and the bench itself must report the failure.
RESET_CASES := $(wildcard tests/cases/reset_*.patch)
reset-sim-selftest:
	@test -n "$(RESET_CASES)" || { echo "no reset cases"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/reset_sim
	@for patch in $(RESET_CASES); do \
	    work=$(CHECKS_DIR)/reset_sim/$$(basename $$patch .patch); \
	    if SIM_RUN="$(SIM) $(SIM_FLAGS)" scripts/reset_sim $$work $$patch > $$work.log 2>&1; then \
	        echo "MISSED $$patch"; exit 1; \
	    fi; \
	    grep -q -E "^RESET_SIM FAIL: [0-9]+ errors" $$work/*.log || { cat $$work.log; echo "MISSED $$patch: no verdict from the bench"; exit 1; }; \
	    echo "caught $$patch: $$(grep -h -m1 '^ERROR' $$work/*.log | head -1)"; \
	done

checks: floorplan-check reset-sim
checks-selftest: floorplan-selftest floorplan-selftest-fixture reset-sim-selftest

.PHONY: floorplan-check floorplan-selftest floorplan-selftest-fixture reset-sim reset-sim-selftest checks checks-selftest \
    $(addprefix floorplan-check-,$(CHECK_LEVELS)) $(addprefix floorplan-selftest-,$(CHECK_LEVELS))
