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

# revision 2, on its patched RTL
reset-sim-eco:
	SIM_RUN="$(SIM) $(SIM_FLAGS)" scripts/reset_sim $(CHECKS_DIR)/reset_sim/eco eco/esu_top_r2_rtl.patch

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
checks-selftest: floorplan-selftest floorplan-selftest-fixture reset-sim-selftest pin-check-selftest

.PHONY: reset-sim-eco floorplan-check floorplan-selftest floorplan-selftest-fixture reset-sim reset-sim-selftest checks checks-selftest \
    $(addprefix floorplan-check-,$(CHECK_LEVELS)) $(addprefix floorplan-selftest-,$(CHECK_LEVELS))

# flat timing of the top on every level's final netlist and parasitics, one session a mode
FLAT_TIMING_DIR := $(CHECKS_DIR)/flat_timing
FLAT_TIMING_RUN := $(PNR_RUN)
flat_timing = MODE=$(1) VIEWS=build REPORTS=$(2) $(3) $(FLAT_TIMING_RUN) scripts/flat_timing.tcl > $(2)/$(1).log 2>&1; \
    status=$$?; grep -E "^FLAT_TIMING" $(2)/$(1).log || tail -5 $(2)/$(1).log; exit $$status

FLAT_TIMING_INPUTS := $(foreach level,esu_lane esu_mem esu_top,build/$(level)/final.v build/$(level)/final.spef)

flat-timing: $(FLAT_TIMING_INPUTS)
	@mkdir -p $(FLAT_TIMING_DIR)
	@status=0; for mode in func shift; do ($(call flat_timing,$$mode,$(FLAT_TIMING_DIR))) || status=1; done; exit $$status

# revision 2 of the top with the same partitions
FLAT_TIMING_ECO_INPUTS := $(foreach level,esu_lane esu_mem esu_top_eco,build/$(level)/final.v build/$(level)/final.spef)
flat-timing-eco: $(FLAT_TIMING_ECO_INPUTS)
	@mkdir -p $(FLAT_TIMING_DIR)/eco
	@status=0; for mode in func shift; do ($(call flat_timing,$$mode,$(FLAT_TIMING_DIR)/eco,TOP_BUILD=build/esu_top_eco)) || status=1; done; exit $$status

# A clock 100 ps faster than the specification's must fail.
flat-timing-selftest: $(FLAT_TIMING_INPUTS)
	@mkdir -p $(FLAT_TIMING_DIR)/tight
	sed 's/^set period 937.5$$/set period 837.5/' constraints/esu_top.func.sdc > $(FLAT_TIMING_DIR)/tight/esu_top.func.sdc
	@grep -q "^set period 837.5$$" $(FLAT_TIMING_DIR)/tight/esu_top.func.sdc || { echo "no period to tighten"; exit 1; }
	@if ($(call flat_timing,func,$(FLAT_TIMING_DIR)/tight,SDC=$(FLAT_TIMING_DIR)/tight/esu_top.func.sdc)); then \
	    echo "MISSED: the tightened clock passed"; exit 1; fi
	@grep -q "^FLAT_TIMING FAIL: mode func misses timing" $(FLAT_TIMING_DIR)/tight/func.log || { echo "MISSED: no timing verdict"; exit 1; }
	@echo "caught: $$(grep -m1 '^FLAT_TIMING func' $(FLAT_TIMING_DIR)/tight/func.log)"

# scan shift through all 35 chains of the final top and its partitions
SCAN_SIM_DIR := $(CHECKS_DIR)/scan_sim
scan_sim = SIM_RUN="$(SIM) $(SIM_FLAGS)" scripts/scan_shift_sim $(1) $(2) build/esu_lane/final.v build/esu_mem/final.v

scan-sim:
	$(call scan_sim,$(SCAN_SIM_DIR)/final,build/esu_top/final.v)

# revision 2, whose two new registers joined chain 29
scan-sim-eco:
	$(call scan_sim,$(SCAN_SIM_DIR)/eco,build/esu_top_eco/final.v)

# One clock gate of the top with its test enable tied low must break the chains through its registers.
scan-sim-selftest:
	@mkdir -p $(SCAN_SIM_DIR)/gate_off
	perl -0pe 's/(\bICGx\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)/$${1}1'"'"'b0)/' build/esu_top/final.v > $(SCAN_SIM_DIR)/gate_off/esu_top.v
	@! cmp -s build/esu_top/final.v $(SCAN_SIM_DIR)/gate_off/esu_top.v || { echo "no clock gate to change"; exit 1; }
	@if $(call scan_sim,$(SCAN_SIM_DIR)/gate_off,$(SCAN_SIM_DIR)/gate_off/esu_top.v) > $(SCAN_SIM_DIR)/gate_off.log 2>&1; then \
	    echo "MISSED: the chains shifted through a closed clock gate"; exit 1; fi
	@grep -q "^SCAN_SIM FAIL: [0-9]* of 35 chains" $(SCAN_SIM_DIR)/gate_off.log || { tail -5 $(SCAN_SIM_DIR)/gate_off.log; echo "MISSED: no verdict on the chains"; exit 1; }
	@echo "caught: $$(grep -m1 '^SCAN_SIM FAIL' $(SCAN_SIM_DIR)/gate_off.log)"

.PHONY: flat-timing flat-timing-eco flat-timing-selftest scan-sim scan-sim-eco scan-sim-selftest

# revision 2's bench on the routed netlists of its top and of both partitions
ECO_GATE_SIM_DIR := $(CHECKS_DIR)/eco_gate_sim
eco_gate_sim = SIM_RUN="$(SIM) $(SIM_FLAGS)" scripts/eco_gate_sim $(1) $(2) build/esu_lane/final.v build/esu_mem/final.v $(3)

eco-gate-sim: eco-sources
	@$(call eco_gate_sim,$(ECO_GATE_SIM_DIR)/eco,build/esu_top_eco/final.v,overfill regs)

# Revision 1's top has no OVERFILL flag, so the overfill test must fail on it with the bench's own
# errors, among them one on STATUS.
ECO_GATE_SIM_OLD := $(ECO_GATE_SIM_DIR)/revision_1
eco-gate-sim-selftest: eco-sources
	@mkdir -p $(ECO_GATE_SIM_DIR)
	@if $(call eco_gate_sim,$(ECO_GATE_SIM_OLD),build/esu_top/final.v,overfill) > $(ECO_GATE_SIM_OLD).log 2>&1; then \
	    echo "MISSED: the overfill test passed on revision 1"; exit 1; fi
	@grep -q "^BENCH FAIL with [0-9]* errors" $(ECO_GATE_SIM_OLD)/overfill.log || { tail -5 $(ECO_GATE_SIM_OLD).log; echo "MISSED: no verdict from the bench"; exit 1; }
	@grep -q "^ERROR cycle [0-9]*: STATUS reads" $(ECO_GATE_SIM_OLD)/overfill.log || { echo "MISSED: no error on STATUS"; exit 1; }
	@echo "caught: $$(grep -m1 '^ERROR' $(ECO_GATE_SIM_OLD)/overfill.log)"

.PHONY: eco-gate-sim eco-gate-sim-selftest

# pin, supply, clock and scan figures of both revisions of the top for the integration notes, with each
# level's static IR drop and power from its sign-off report, read from a finished build
# Both revisions' layouts must equal the pin table, which the generated text then says. The pin check
# runs first as well, so that a layout off the table fails before the views are read.
# The views are only read, so a missing one fails the script instead of starting a layout run. Revision 2
# is read with revision 1's abstract and timing views, which it ships in place of its own.
INTEGRATION_BUILD := build
INTEGRATION_FIGURES_RUN := $(PNR_RUN)
INTEGRATION_DIR := $(CHECKS_DIR)/integration_figures
INTEGRATION_TOPS := $(INTEGRATION_BUILD)/esu_top $(INTEGRATION_BUILD)/esu_top_eco
BUILD_COMMIT ?=
integration_figures = VIEWS=$(INTEGRATION_BUILD) TOP_BUILD=$(2) OUTPUT=$(or $(4),$(INTEGRATION_DIR))/$(1).txt $(3) \
    $(INTEGRATION_FIGURES_RUN) scripts/integration_figures.tcl > $(or $(4),$(INTEGRATION_DIR))/$(1).log 2>&1; status=$$?; \
    grep -E "^INTEGRATION_FIGURES" $(or $(4),$(INTEGRATION_DIR))/$(1).log || { tail -5 $(or $(4),$(INTEGRATION_DIR))/$(1).log; status=1; }; [ $$status = 0 ]

integration-figures:
	@test -n "$(BUILD_COMMIT)" || { echo "INTEGRATION_FIGURES FAIL: BUILD_COMMIT must name the commit that the build was made from"; exit 1; }
	@rm -rf $(INTEGRATION_DIR) $(CHECKS_DIR)/integration_figures.txt
	@mkdir -p $(INTEGRATION_DIR)
	@$(foreach top,$(INTEGRATION_TOPS),($(call pin_check,$(top)/final.def,$(INTEGRATION_DIR)/$(notdir $(top)).pins.log)) &&) true
	@$(call integration_figures,revision_1,$(word 1,$(INTEGRATION_TOPS)))
	@$(call integration_figures,revision_2,$(word 2,$(INTEGRATION_TOPS)))
	@python3 scripts/integration_figures.py $(INTEGRATION_DIR)/revision_1.txt $(INTEGRATION_DIR)/revision_2.txt \
	    --commit $(BUILD_COMMIT) --build $(INTEGRATION_BUILD) --signoff $(INTEGRATION_BUILD)/signoff \
	    --top-builds $(INTEGRATION_TOPS) --output $(CHECKS_DIR)/integration_figures.txt

.PHONY: integration-figures

# self-contained hand-off constraints for every level, mode and corner, each proved against the flow's own
# on the signed-off layout: per-port and overall worst setup and hold slack within 0.1 ps
HANDOFF_VIEWS := build
HANDOFF_SDC_DIR := $(CHECKS_DIR)/handoff_sdc
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDC_RUN := $(PNR_RUN)
HANDOFF_SDC_STEMS := $(foreach level,$(CHECK_LEVELS) esu_top_eco,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
stem_part = $(word $(1),$(subst ., ,$(2)))
port_slacks = SHAPE=$(1) LEVEL=$(2) CORNER=$(3) SDC=$(4) VIEWS=$(HANDOFF_VIEWS) OUTPUT=$(5) $(6) $($(2)_CHECK_ENV) $(HANDOFF_SDC_RUN) scripts/port_slacks.tcl \
    > $(5).log 2>&1 || { grep -h "FAIL" $(5).log || tail -5 $(5).log; exit 1; }

handoff-sdc:
	@rm -rf $(HANDOFF_SDC_DIR)
	@mkdir -p $(HANDOFF_SDC_DIR)
	@$(MAKE) --no-print-directory -k -j4 $(addprefix $(HANDOFF_SDC_DIR)/,$(addsuffix .proof,$(HANDOFF_SDC_STEMS)))
	@sort -t ' ' -k 6 -g $(HANDOFF_SDC_DIR)/*.proof | tail -1 | sed 's/^/largest: /'

$(HANDOFF_SDC_DIR)/%.proof:
	@LEVEL=$(call stem_part,1,$*) MODE=$(call stem_part,2,$*) CORNER=$(call stem_part,3,$*) VIEWS=$(HANDOFF_VIEWS) OUTPUT=$(@D)/$*.sdc \
	    SDC=$(call level_sdc,$(call stem_part,1,$*),$(call stem_part,2,$*)) $($(call stem_part,1,$*)_CHECK_ENV) \
	    $(HANDOFF_SDC_RUN) scripts/handoff_sdc.tcl > $(@D)/$*.log 2>&1 || { grep -h "FAIL" $(@D)/$*.log || tail -5 $(@D)/$*.log; exit 1; }
	@$(call port_slacks,level,$(call stem_part,1,$*),$(call stem_part,3,$*),$(call level_sdc,$(call stem_part,1,$*),$(call stem_part,2,$*)),$(@D)/$*.flow.slacks)
	@$(call port_slacks,level,$(call stem_part,1,$*),$(call stem_part,3,$*),$(@D)/$*.sdc,$(@D)/$*.sdc.slacks)
	@python3 scripts/compare_slacks.py equal $(@D)/$*.flow.slacks $(@D)/$*.sdc.slacks --label "HANDOFF_SDC $*" > $@.new; \
	    status=$$?; cat $@.new; [ $$status = 0 ] && mv $@.new $@

# Each hand-off file is read in a fresh session of the open timer with only the hand-off netlist and Liberty.
HANDOFF_CHECK_DIR = $(HANDOFF)
handoff_sdc_check = LEVEL=$(1) CORNER=$(2) HANDOFF=$(HANDOFF_CHECK_DIR) SDC=$(3) sta -no_init -exit scripts/handoff_sdc_check.tcl > $(4) 2>&1
handoff-sdc-check:
	@mkdir -p $(CHECKS_DIR)/handoff_sdc_check
	@status=0; for level in $(CHECK_LEVELS) esu_top_eco; do for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    sdc=$(HANDOFF_CHECK_DIR)/$$level/$$level.$$mode.$$corner.sdc; log=$(CHECKS_DIR)/handoff_sdc_check/$$level.$$mode.$$corner.log; \
	    $(call handoff_sdc_check,$$level,$$corner,$$sdc,$$log) || status=1; grep -h "^HANDOFF_SDC_CHECK" $$log || { tail -3 $$log; status=1; }; \
	done; done; done; exit $$status

# Each case edits a good hand-off file, and the check must stop on it with its own reason.
HANDOFF_SDC_CASES := $(wildcard tests/cases/handoff_sdc_*.sed)
handoff-sdc-selftest:
	@test -n "$(HANDOFF_SDC_CASES)" || { echo "no hand-off constraint cases"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/handoff_sdc_selftest
	@good=$(HANDOFF_CHECK_DIR)/esu_top/esu_top.func.slow.sdc; [ -s $$good ] || { echo "no $$good"; exit 1; }; \
	for case in $(HANDOFF_SDC_CASES); do \
	    name=$$(basename $$case .sed); bad=$(CHECKS_DIR)/handoff_sdc_selftest/$$name.sdc; \
	    sed -f $$case $$good > $$bad; ! cmp -s $$good $$bad || { echo "$$case changes nothing"; exit 1; }; \
	    if $(call handoff_sdc_check,esu_top,slow,$$bad,$$bad.log); then echo "MISSED $$case"; exit 1; fi; \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    grep -q "^HANDOFF_SDC_CHECK FAIL: .*$$expected" $$bad.log || { tail -3 $$bad.log; echo "MISSED $$case: no verdict with '$$expected'"; exit 1; }; \
	    echo "caught $$name: $$(grep -m1 '^HANDOFF_SDC_CHECK FAIL' $$bad.log)"; \
	done

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-selftest

# the top's timing view against flat timing of the same layout, per port, with the hand-off constraints
# One instance of the view in a netlist of its own is timed against every level's final netlist and
# parasitics, in both modes. With the constraints' derates on the view's arcs, a view slack above the flat
# one by more than 2% of the period (18.75 ps) fails. The view is also timed without them, for the record.
# The resets are asynchronous. The view must have no arc on them, and in the functional mode flat timing
# must meet the maximum delay from each to its synchronizers. The shift constraints have no such bound and
# time them as ordinary inputs, which is only recorded.
VIEW_CHECK_DIR := $(CHECKS_DIR)/view_check
VIEW_CHECK_MODES := func shift
VIEW_CHECK_CORNERS := slow fast
VIEW_CHECK_BAR := 18.75
VIEW_CHECK_ASYNCHRONOUS := rst_n reg_rst_n
VIEW_CHECK_TOP := esu_top
corner_name = $(if $(filter slow,$(1)),SS,FF)

# One mode and corner at a time keeps the sessions to three threads. The constraints are those of the
# level in the fourth argument, the top's own by default, and the fifth goes to flat timing alone.
view_check_sessions = $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS), \
    ($(call port_slacks,view,$(VIEW_CHECK_TOP),$(corner),$(2)/$(or $(4),$(VIEW_CHECK_TOP)).$(mode).$(corner).sdc,$(1)/view_$(mode)_$(corner).slacks,$(3) \
        ASYNCHRONOUS_PORTS="$(VIEW_CHECK_ASYNCHRONOUS)")) & \
    ($(call port_slacks,view,$(VIEW_CHECK_TOP),$(corner),$(2)/$(or $(4),$(VIEW_CHECK_TOP)).$(mode).$(corner).sdc,$(1)/underated_$(mode)_$(corner).slacks,$(3) \
        VIEW_UNDERATED=1 ASYNCHRONOUS_PORTS="$(VIEW_CHECK_ASYNCHRONOUS)")) & \
    ($(call port_slacks,flat,$(VIEW_CHECK_TOP),$(corner),$(2)/$(or $(4),$(VIEW_CHECK_TOP)).$(mode).$(corner).sdc,$(1)/flat_$(mode)_$(corner).slacks,$(5) \
        $(if $(filter func,$(mode)),ASYNCHRONOUS_PORTS="$(VIEW_CHECK_ASYNCHRONOUS)"))) & wait; )) \
    for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CHECK_CORNERS); do for shape in view underated flat; do \
        log=$(1)/$${shape}_$${mode}_$$corner.slacks.log; \
        grep -q -E "^PORT_SLACKS (view|flat) " $$log || { grep -h FAIL $$log || tail -3 $$log; exit 1; }; \
    done; done; done
compare_view = python3 scripts/compare_slacks.py view --mode $(2) $(if $(filter func,$(2)),--bounds) \
    $(foreach corner,$(VIEW_CHECK_CORNERS),--corner $(call corner_name,$(corner)) \
        $(1)/$(3)_$(2)_$(corner).slacks $(1)/flat_$(2)_$(corner).slacks $(4)/esu_top_$(corner).lib) \
    --asynchronous $(VIEW_CHECK_ASYNCHRONOUS) --bar $(VIEW_CHECK_BAR) --output $(1)/$(3)_$(2).txt
view_check_ready = test -s $(HANDOFF_SDC_DIR)/esu_top.func.slow.sdc -a -s $(HANDOFF_SDC_DIR)/esu_top.shift.fast.sdc \
    -a -s $(HANDOFF_SDC_DIR)/esu_top_eco.func.slow.sdc -a -s $(HANDOFF_SDC_DIR)/esu_top_eco.shift.fast.sdc \
    || { echo "no hand-off constraints: make handoff-sdc"; exit 1; }
view_title = Timing view of esu_top $(if $(filter underated,$(1)),as written,with the derates of its constraints) \
    against flat timing, $(2) mode, view slack less flat slack, ps

# Revision 2 ships no timing view, so its integrator reads revision 1's with revision 2's hand-off
# constraints, and they are held to the same bar against flat timing of revision 2. Both revisions'
# tables of each mode are then set side by side.
VIEW_CHECK_ECO_DIR := $(VIEW_CHECK_DIR)/revision_2
VIEW_CHECK_BOTH_DIR := $(VIEW_CHECK_DIR)/revisions

# the partitions' views inside the top against flat timing, per pin of each partition instance
# The top's own netlist and parasitics are timed with the partitions' views and the top's hand-off
# constraints, whose derates also cover the views' clock-to-output arcs. The same session then sets
# derates of 1 on the partition instances and times the views as written, which is only recorded. A path
# between two partitions is seen at a pin of each. The pins that a clock reaches are listed and not
# compared. A partition's rst_n comes from the top's reset pipeline and is taken in by a register on clk,
# so its setup and hold arcs are compared as any other pin's.
PARTITION_CHECK_DIR := $(VIEW_CHECK_DIR)/partitions
PARTITION_LEVELS := esu_lane esu_mem
PARTITION_INSTANCES_esu_lane := u_lane0 u_lane1 u_lane2 u_lane3
PARTITION_INSTANCES_esu_mem := u_mem

# Both corners of a mode run together, four sessions at a time.
partition_sessions = $(foreach mode,$(2),$(foreach corner,$(3), \
    ($(call port_slacks,level,$(VIEW_CHECK_TOP),$(corner),$(HANDOFF_SDC_DIR)/$(VIEW_CHECK_TOP).$(mode).$(corner).sdc,$(1)/views_$(mode)_$(corner).slacks,$(4) \
        PARTITION_PINS=$(1)/pins_view_$(mode)_$(corner).slacks PARTITION_PINS_UNDERATED=$(1)/pins_underated_$(mode)_$(corner).slacks)) & \
    ($(call port_slacks,flat,$(VIEW_CHECK_TOP),$(corner),$(HANDOFF_SDC_DIR)/$(VIEW_CHECK_TOP).$(mode).$(corner).sdc,$(1)/flat_$(mode)_$(corner).slacks, \
        PARTITION_PINS=$(1)/pins_flat_$(mode)_$(corner).slacks)) &) wait; ) \
    for mode in $(2); do for corner in $(3); do for shape in views flat; do \
        log=$(1)/$${shape}_$${mode}_$$corner.slacks.log; \
        grep -q -E "^PORT_SLACKS (level|flat) " $$log || { grep -h FAIL $$log || tail -3 $$log; exit 1; }; \
    done; done; done
compare_partition = python3 scripts/compare_slacks.py partition \
    $(foreach corner,$(5),--corner $(call corner_name,$(corner)) $(1)/pins_$(3)_$(2)_$(corner).slacks $(1)/pins_flat_$(2)_$(corner).slacks) \
    --instances $(PARTITION_INSTANCES_$(4)) --bar $(VIEW_CHECK_BAR) --output $(1)/$(4)_$(3)_$(2).txt

view-check:
	@$(view_check_ready)
	@rm -rf $(VIEW_CHECK_DIR)
	@mkdir -p $(VIEW_CHECK_DIR) $(PARTITION_CHECK_DIR) $(VIEW_CHECK_ECO_DIR) $(VIEW_CHECK_BOTH_DIR)
	@$(call view_check_sessions,$(VIEW_CHECK_DIR),$(HANDOFF_SDC_DIR))
	@$(call view_check_sessions,$(VIEW_CHECK_ECO_DIR),$(HANDOFF_SDC_DIR),,esu_top_eco,TOP_BUILD=$(HANDOFF_VIEWS)/esu_top_eco)
	@$(call partition_sessions,$(PARTITION_CHECK_DIR),$(VIEW_CHECK_MODES),$(VIEW_CHECK_CORNERS))
	@status=0; $(foreach mode,$(VIEW_CHECK_MODES), \
	    $(call compare_view,$(VIEW_CHECK_DIR),$(mode),underated,$(HANDOFF_VIEWS)/esu_top) --record-only --label "as written, $(mode), " \
	        --title "$(call view_title,underated,$(mode))" || status=1; \
	    $(call compare_view,$(VIEW_CHECK_DIR),$(mode),view,$(HANDOFF_VIEWS)/esu_top) --label "$(mode), " \
	        --title "$(call view_title,view,$(mode))" || status=1; \
	    $(call compare_view,$(VIEW_CHECK_ECO_DIR),$(mode),underated,$(HANDOFF_VIEWS)/esu_top) --record-only \
	        --label "revision 2 as written, $(mode), " --title "$(call view_title,underated,$(mode))" || status=1; \
	    $(call compare_view,$(VIEW_CHECK_ECO_DIR),$(mode),view,$(HANDOFF_VIEWS)/esu_top) --label "revision 2, $(mode), " \
	        --title "$(call view_title,view,$(mode))" || status=1; \
	    $(foreach shape,underated view,python3 scripts/revision_tables.py $(VIEW_CHECK_DIR)/$(shape)_$(mode).txt \
	        $(VIEW_CHECK_ECO_DIR)/$(shape)_$(mode).txt --output $(VIEW_CHECK_BOTH_DIR)/$(shape)_$(mode).txt || status=1;)) \
	$(foreach level,$(PARTITION_LEVELS),$(foreach mode,$(VIEW_CHECK_MODES), \
	    $(call compare_partition,$(PARTITION_CHECK_DIR),$(mode),underated,$(level),$(VIEW_CHECK_CORNERS)) --record-only \
	        --label "$(level) as written, $(mode), " \
	        --title "Timing view of $(level) as written inside the top against flat timing, $(mode) mode, view slack less flat slack, ps" \
	        || status=1; \
	    $(call compare_partition,$(PARTITION_CHECK_DIR),$(mode),view,$(level),$(VIEW_CHECK_CORNERS)) --label "$(level), $(mode), " \
	        --title "Timing view of $(level) inside the top with the derates of its constraints against flat timing, $(mode) mode, view slack less flat slack, ps" \
	        || status=1;)) exit $$status

# Each bad copy of the views must fail with its own reason: clock-to-output arcs 5% short, and a setup
# arc put back on rst_n. The lane's slow view with arcs 5% short must fail on its own pins.
short_arcs = perl -0pe 's/(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)/$$1 . join("", map { m{^-?[\d.]+$$} ? sprintf("%.2f", $$_ * 0.95) : $$_ } split(m{(-?[\d.]+)}, $$2))/ge'
view_check_case = $(call view_check_sessions,$(VIEW_CHECK_DIR)/$(1),$(HANDOFF_SDC_DIR),VIEW_DIR=$(VIEW_CHECK_DIR)/$(1)/views); \
    if $(call compare_view,$(VIEW_CHECK_DIR)/$(1),func,view,$(VIEW_CHECK_DIR)/$(1)/views) --title "$(1)" > $(VIEW_CHECK_DIR)/$(1)/verdict.log; then \
        cat $(VIEW_CHECK_DIR)/$(1)/verdict.log; echo "MISSED: the $(1) view passed"; exit 1; fi; \
    grep -q "^VIEW_CHECK FAIL" $(VIEW_CHECK_DIR)/$(1)/verdict.log || { tail -5 $(VIEW_CHECK_DIR)/$(1)/verdict.log; echo "MISSED: no verdict"; exit 1; }; \
    grep -q "$(2)" $(VIEW_CHECK_DIR)/$(1)/verdict.log || { tail -5 $(VIEW_CHECK_DIR)/$(1)/verdict.log; echo "MISSED: $(1) not caught for its own reason"; exit 1; }; \
    echo "caught $(1): $$(grep -m1 "$(2)" $(VIEW_CHECK_DIR)/$(1)/verdict.log)"
view_check_copy = for corner in $(VIEW_CHECK_CORNERS); do \
        $(2) $(HANDOFF_VIEWS)/esu_top/esu_top_$$corner.lib > $(VIEW_CHECK_DIR)/$(1)/views/esu_top_$$corner.lib; \
        ! cmp -s $(HANDOFF_VIEWS)/esu_top/esu_top_$$corner.lib $(VIEW_CHECK_DIR)/$(1)/views/esu_top_$$corner.lib || { echo "$(1): the copy is unchanged"; exit 1; }; \
    done

view-check-selftest:
	@$(view_check_ready)
	@rm -rf $(VIEW_CHECK_DIR)/short $(VIEW_CHECK_DIR)/reset_arc $(VIEW_CHECK_DIR)/lane_short
	@mkdir -p $(VIEW_CHECK_DIR)/short/views $(VIEW_CHECK_DIR)/reset_arc/views $(VIEW_CHECK_DIR)/lane_short/views
	@$(call view_check_copy,short,$(short_arcs))
	@$(call view_check_case,short,^VIEW_CHECK optimistic: .* clock to output. late)
	@$(call view_check_copy,reset_arc,sed -f tests/cases/view_check_reset_arc.sed)
	@$(call view_check_case,reset_arc,^VIEW_CHECK asynchronous: .* rst_n: the view has [0-9]* timing arcs)
	@$(short_arcs) $(HANDOFF_VIEWS)/esu_lane/esu_lane_slow.lib > $(VIEW_CHECK_DIR)/lane_short/views/esu_lane_slow.lib
	@! cmp -s $(HANDOFF_VIEWS)/esu_lane/esu_lane_slow.lib $(VIEW_CHECK_DIR)/lane_short/views/esu_lane_slow.lib || { echo "lane_short: the copy is unchanged"; exit 1; }
	@cp $(HANDOFF_VIEWS)/esu_mem/esu_mem_slow.lib $(VIEW_CHECK_DIR)/lane_short/views/
	@$(call partition_sessions,$(VIEW_CHECK_DIR)/lane_short,func,slow,PARTITION_VIEW_DIR=$(VIEW_CHECK_DIR)/lane_short/views)
	@grep -q "^read $(VIEW_CHECK_DIR)/lane_short/views/esu_lane_slow.lib" $(VIEW_CHECK_DIR)/lane_short/views_func_slow.slacks.log \
	    || { echo "MISSED: the lane_short view was not read"; exit 1; }
	@if $(call compare_partition,$(VIEW_CHECK_DIR)/lane_short,func,view,esu_lane,slow) --title lane_short > $(VIEW_CHECK_DIR)/lane_short/verdict.log; then \
	    cat $(VIEW_CHECK_DIR)/lane_short/verdict.log; echo "MISSED: the lane_short view passed"; exit 1; fi
	@grep -q "^VIEW_CHECK FAIL" $(VIEW_CHECK_DIR)/lane_short/verdict.log || { tail -5 $(VIEW_CHECK_DIR)/lane_short/verdict.log; echo "MISSED: no verdict"; exit 1; }
	@grep -q "^VIEW_CHECK optimistic: SS u_lane[0-3]/.* clock to output, late" $(VIEW_CHECK_DIR)/lane_short/verdict.log \
	    || { tail -5 $(VIEW_CHECK_DIR)/lane_short/verdict.log; echo "MISSED: lane_short not caught for its own reason"; exit 1; }
	@echo "caught lane_short: $$(grep -m1 "^VIEW_CHECK optimistic: SS u_lane[0-3]/.* clock to output, late" $(VIEW_CHECK_DIR)/lane_short/verdict.log)"

.PHONY: view-check view-check-selftest

# hold buffers of each level's final netlist, by the class of path that they stand on
hold-buffers: $(foreach level,$(CHECK_LEVELS),build/$(level)/final.odb)
	@status=0; for level in $(CHECK_LEVELS); do \
	    echo "$$level"; \
	    HOLD_DB=build/$$level/final.odb $(PNR_RUN) scripts/hold_buffers.tcl > build/$$level/logs/hold_buffers.log 2>&1 || status=1; \
	    grep "^HOLD " build/$$level/logs/hold_buffers.log || { tail -3 build/$$level/logs/hold_buffers.log; status=1; }; \
	done; exit $$status

# power of each level by class and by unit, from the sign-off runs
power-table:
	python3 scripts/power_table.py build/signoff --run "$(or $(POWER_RUN),this build)"

.PHONY: hold-buffers power-table

# pins of the tops against the frozen table
PIN_CHECK_DIR := $(CHECKS_DIR)/pins
PIN_CHECK_LEVELS := esu_top esu_top_eco esu_top_1200
pin_check = test -s $(1) || { echo "PINS $(1) FAIL: no layout"; exit 1; }; \
    python3 scripts/pin_table.py check --def $(1) > $(2) 2>&1; status=$$?; \
    grep -m3 "^FAIL pin-table" $(2); grep "^PINS " $(2) || { tail -3 $(2); status=1; }; exit $$status

pin-check: $(addprefix pin-check-,$(PIN_CHECK_LEVELS))
$(addprefix pin-check-,$(PIN_CHECK_LEVELS)): pin-check-%:
	@mkdir -p $(PIN_CHECK_DIR)
	@$(call pin_check,$(or $(PIN_CHECK_DEF),build/$*/final.def),$(PIN_CHECK_DIR)/$*.log)

# both grades' placed tops, as far as ci builds
PIN_CHECK_PLACED := esu_top esu_top_1200
pin-check-placed:
	@mkdir -p $(PIN_CHECK_DIR)
	@status=0; for level in $(PIN_CHECK_PLACED); do \
	    ($(call pin_check,build/$$level/place.def,$(PIN_CHECK_DIR)/$$level.place.log)) || status=1; \
	done; exit $$status

# Each case edits the grade's placed top, which must pass first, and must fail for its own reason.
PIN_CASES := $(wildcard tests/cases/pin_check_*.sed)
PIN_SELFTEST_DEF := build/esu_top_1200/place.def
pin-check-selftest:
	@test -n "$(PIN_CASES)" || { echo "no pin check cases"; exit 1; }
	@mkdir -p $(PIN_CHECK_DIR)/selftest
	@$(call pin_check,$(PIN_SELFTEST_DEF),$(PIN_CHECK_DIR)/selftest/good.log)
	@for case in $(PIN_CASES); do \
	    name=$$(basename $$case .sed); bad=$(PIN_CHECK_DIR)/selftest/$$name.def; \
	    expected=$$(sed -n 's/^# expect: //p' $$case); test -n "$$expected" || { echo "$$case expects nothing"; exit 1; }; \
	    sed -f $$case $(PIN_SELFTEST_DEF) > $$bad; ! cmp -s $(PIN_SELFTEST_DEF) $$bad || { echo "$$case changes nothing"; exit 1; }; \
	    if python3 scripts/pin_table.py check --def $$bad > $$bad.log 2>&1; then echo "MISSED $$case"; exit 1; fi; \
	    grep -q -F "$$expected" $$bad.log || { tail -3 $$bad.log; echo "MISSED $$case: no verdict with '$$expected'"; exit 1; }; \
	    echo "caught $$name: $$(grep -m1 -F "$$expected" $$bad.log)"; \
	done

# the table generated again from the released base top
# Since the register port's reset mend the base top no longer rebuilds to release 1.3.1's layout, so this
# check and its selftest run only on a build of commit 2c1e5fd, and neither make signoff nor ci runs them.
PIN_TABLE_DIR := $(CHECKS_DIR)/pin_table
pin-table-check:
	@mkdir -p $(PIN_TABLE_DIR)
	@rm -f $(PIN_TABLE_DIR)/esu_top.pins.csv
	python3 scripts/pin_table.py generate --def build/esu_top/final.def --out $(PIN_TABLE_DIR)/esu_top.pins.csv
	@cmp constraints/esu_top.pins.csv $(PIN_TABLE_DIR)/esu_top.pins.csv \
	    || { diff constraints/esu_top.pins.csv $(PIN_TABLE_DIR)/esu_top.pins.csv | head; echo "PIN_TABLE FAIL: the table differs"; exit 1; }
	@echo "PIN_TABLE PASS: constraints/esu_top.pins.csv generated again byte for byte"

# The generator must refuse the grade's top and a copy of the base top with one digit changed. Without a
# placed grade top the grade's final layout stands in, and without the released base top its placed one.
PIN_TABLE_GRADE_DEF := $(firstword $(wildcard build/esu_top_1200/place.def build/esu_top_1200/final.def))
PIN_TABLE_BASE_DEF := $(firstword $(wildcard build/esu_top/final.def build/esu_top/place.def))
pin_table_refuses = rm -f $(PIN_TABLE_DIR)/$(2).csv; \
    if python3 scripts/pin_table.py generate --def $(1) --out $(PIN_TABLE_DIR)/$(2).csv > $(PIN_TABLE_DIR)/$(2).log 2>&1; then \
        echo "MISSED $(2): $(1) was taken"; exit 1; fi; \
    grep -q "^REFUSED $(1): " $(PIN_TABLE_DIR)/$(2).log && ! test -e $(PIN_TABLE_DIR)/$(2).csv \
        || { cat $(PIN_TABLE_DIR)/$(2).log; echo "MISSED $(2): no refusal"; exit 1; }; \
    echo "caught $(2): $$(cut -d ' ' -f 1-4 $(PIN_TABLE_DIR)/$(2).log)"

pin-table-selftest:
	@test -n "$(PIN_TABLE_GRADE_DEF)" -a -n "$(PIN_TABLE_BASE_DEF)" || { echo "no layout of the grade's top or the base top"; exit 1; }
	@mkdir -p $(PIN_TABLE_DIR)
	@$(call pin_table_refuses,$(PIN_TABLE_GRADE_DEF),grade)
	perl -pe 's/(\+ PLACED \( -?\d+ -?\d*)(\d)/$$1 . ($$2 + 1) % 10/e if !$$done && /^\s*\+ PLACED/ && ++$$done' \
	    $(PIN_TABLE_BASE_DEF) > $(PIN_TABLE_DIR)/one_digit.def
	@test "$$(cmp -l $(PIN_TABLE_BASE_DEF) $(PIN_TABLE_DIR)/one_digit.def | wc -l)" = 1 || { echo "one_digit: not one byte changed"; exit 1; }
	@$(call pin_table_refuses,$(PIN_TABLE_DIR)/one_digit.def,one_digit)

.PHONY: pin-check pin-check-placed pin-check-selftest pin-table-check pin-table-selftest $(addprefix pin-check-,$(PIN_CHECK_LEVELS))

# speed grade 1200
# The grade's top is revision 2's function with the grade's partitions, so its own checks are those of
# revision 2 on the grade's builds. Each session reads the grade's libraries, SLVT among them.
CHECK_TIMEOUT := 1800
GRADE_CHECKS_DIR := $(CHECKS_DIR)/grade_1200
$(foreach level,$(GRADE_LEVELS),$(eval $(level)_CHECK_ENV = $$(call grade_env)))
grade_final_views = $(foreach level,$(GRADE_LEVELS),build/$(level)/final.$(1))

# flat timing with the specification's margins
GRADE_FLAT_TIMING_DIR := $(GRADE_CHECKS_DIR)/flat_timing
GRADE_MARGINS := SETUP_MARGIN=10 HOLD_MARGIN=5
grade_flat_timing = $(call flat_timing,$(1),$(2),LEVEL=esu_top_1200 SDC=$(or $(3),$(call level_sdc,esu_top_1200,$(1))) \
    $(GRADE_MARGINS) $(4) $(call grade_env))

flat-timing-1200 flat-timing-1200-selftest: FLAT_TIMING_RUN = timeout $(CHECK_TIMEOUT) $(PNR_RUN)
flat-timing-1200: $(call grade_final_views,v) $(call grade_final_views,spef)
	@mkdir -p $(GRADE_FLAT_TIMING_DIR)
	@status=0; $(foreach mode,func shift,($(call grade_flat_timing,$(mode),$(GRADE_FLAT_TIMING_DIR))) || status=1;) exit $$status

# A clock 100 ps faster than the grade's must fail, and so must a setup margin that no path meets.
flat-timing-1200-selftest: $(call grade_final_views,v) $(call grade_final_views,spef)
	@mkdir -p $(GRADE_FLAT_TIMING_DIR)/tight $(GRADE_FLAT_TIMING_DIR)/margin
	sed 's/^set period 833.3$$/set period 733.3/' constraints/esu_top_1200.func.sdc > $(GRADE_FLAT_TIMING_DIR)/tight/esu_top_1200.func.sdc
	@grep -q "^set period 733.3$$" $(GRADE_FLAT_TIMING_DIR)/tight/esu_top_1200.func.sdc || { echo "no period to tighten"; exit 1; }
	@if ($(call grade_flat_timing,func,$(GRADE_FLAT_TIMING_DIR)/tight,$(GRADE_FLAT_TIMING_DIR)/tight/esu_top_1200.func.sdc)); then \
	    echo "MISSED: the tightened clock passed"; exit 1; fi
	@grep -q "^FLAT_TIMING FAIL: mode func misses timing" $(GRADE_FLAT_TIMING_DIR)/tight/func.log || { echo "MISSED: no timing verdict"; exit 1; }
	@echo "caught tight: $$(grep -m1 '^FLAT_TIMING func' $(GRADE_FLAT_TIMING_DIR)/tight/func.log)"
	@if ($(call grade_flat_timing,func,$(GRADE_FLAT_TIMING_DIR)/margin,,SETUP_MARGIN=1000)); then \
	    echo "MISSED: a setup margin of 1000 ps passed"; exit 1; fi
	@grep -q "^FLAT_TIMING FAIL: mode func misses timing" $(GRADE_FLAT_TIMING_DIR)/margin/func.log || { echo "MISSED: no timing verdict"; exit 1; }
	@echo "caught margin: $$(grep -m1 '^FLAT_TIMING func' $(GRADE_FLAT_TIMING_DIR)/margin/func.log), margin 1000 ps"

# scan shift through all 35 chains of the grade's final netlists
GRADE_SCAN_SIM_DIR := $(GRADE_CHECKS_DIR)/scan_sim
grade_scan_sim = SIM_RUN="$(SIM) $(SIM_FLAGS)" scripts/scan_shift_sim $(1) $(2) build/esu_lane_1200/final.v build/esu_mem_1200/final.v

scan-sim-1200: $(call grade_final_views,v)
	$(call grade_scan_sim,$(GRADE_SCAN_SIM_DIR)/final,build/esu_top_1200/final.v)

scan-sim-1200-selftest: $(call grade_final_views,v)
	@mkdir -p $(GRADE_SCAN_SIM_DIR)/gate_off
	perl -0pe 's/(\bICGx\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)/$${1}1'"'"'b0)/' build/esu_top_1200/final.v > $(GRADE_SCAN_SIM_DIR)/gate_off/esu_top.v
	@! cmp -s build/esu_top_1200/final.v $(GRADE_SCAN_SIM_DIR)/gate_off/esu_top.v || { echo "no clock gate to change"; exit 1; }
	@if $(call grade_scan_sim,$(GRADE_SCAN_SIM_DIR)/gate_off,$(GRADE_SCAN_SIM_DIR)/gate_off/esu_top.v) > $(GRADE_SCAN_SIM_DIR)/gate_off.log 2>&1; then \
	    echo "MISSED: the chains shifted through a closed clock gate"; exit 1; fi
	@grep -q "^SCAN_SIM FAIL: [0-9]* of 35 chains" $(GRADE_SCAN_SIM_DIR)/gate_off.log || { tail -5 $(GRADE_SCAN_SIM_DIR)/gate_off.log; echo "MISSED: no verdict on the chains"; exit 1; }
	@echo "caught: $$(grep -m1 '^SCAN_SIM FAIL' $(GRADE_SCAN_SIM_DIR)/gate_off.log)"

# four-state reset simulation of revision 2's RTL with clk at 0.8333 ns
GRADE_RESET_SIM_DIR := $(GRADE_CHECKS_DIR)/reset_sim
GRADE_CLK_HALF := 0.41665ns
grade_reset_sim = CLK_HALF=$(GRADE_CLK_HALF) SIM_RUN="$(SIM) $(SIM_FLAGS)" scripts/reset_sim $(1) $(2)

reset-sim-1200:
	$(call grade_reset_sim,$(GRADE_RESET_SIM_DIR)/rtl,eco/esu_top_r2_rtl.patch)

# Each reset case is applied on top of revision 2's patch.
reset-sim-1200-selftest:
	@test -n "$(RESET_CASES)" || { echo "no reset cases"; exit 1; }
	@mkdir -p $(GRADE_RESET_SIM_DIR)
	@for case in $(RESET_CASES); do \
	    name=$$(basename $$case .patch); work=$(GRADE_RESET_SIM_DIR)/$$name; \
	    cat eco/esu_top_r2_rtl.patch $$case > $(GRADE_RESET_SIM_DIR)/$$name.patch; \
	    if $(call grade_reset_sim,$$work,$(GRADE_RESET_SIM_DIR)/$$name.patch) > $$work.log 2>&1; then \
	        echo "MISSED $$case"; exit 1; \
	    fi; \
	    grep -q -E "^RESET_SIM FAIL: [0-9]+ errors" $$work/*.log || { cat $$work.log; echo "MISSED $$case: no verdict from the bench"; exit 1; }; \
	    echo "caught $$case: $$(grep -h -m1 '^ERROR' $$work/*.log | head -1)"; \
	done

# equivalence: the partitions on their placed netlists, the top on its final one against revision 2's RTL
equiv-1200: $(addsuffix -equiv,$(GRADE_LEVELS))

# floorplan and scan targets, each level held to those of the level that it builds again
grade_floorplan_env = LEVEL=$(1) BASE_LEVEL=$($(1)_BASE) \
    $(call grade_env,$(if $(filter esu_top_1200,$(1)),$(call grade_partition_views,.lef)))

floorplan-check-1200: $(addprefix floorplan-check-,$(GRADE_LEVELS))
$(addprefix floorplan-check-,$(GRADE_LEVELS)): floorplan-check-%:
	@mkdir -p $(CHECKS_DIR)/floorplan/$*
	$(call grade_floorplan_env,$*) timeout $(CHECK_TIMEOUT) openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/floorplan/$*/check.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|FLOORPLAN) " $(CHECKS_DIR)/floorplan/$*/check.log; exit $$status

floorplan-selftest-1200: $(addprefix floorplan-selftest-,$(GRADE_LEVELS))
$(addprefix floorplan-selftest-,$(GRADE_LEVELS)): floorplan-selftest-%:
	$(call grade_floorplan_env,$*) scripts/floorplan_selftest $* $(CHECKS_DIR)/floorplan/$*

# threshold-voltage mix of the final netlists by flavour, the lane counted once a copy
GRADE_FINAL_NETLISTS := esu_lane_1200=build/esu_lane_1200/final.v*4 esu_mem_1200=build/esu_mem_1200/final.v \
    esu_top_1200=build/esu_top_1200/final.v

vt-share-1200: $(call grade_final_views,v)
	python3 scripts/vt_share.py --flavours $(GRADE_FINAL_NETLISTS)

# Too many SLVT cells must fail, and so must a kit cell of a flavour that the count does not know.
vt-share-1200-selftest:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@for case in over unknown; do \
	    if python3 scripts/vt_share.py --flavours $$case=tests/cases/vt_share_$$case.v*4 > $(GRADE_CHECKS_DIR)/vt_share_$$case.log 2>&1; then \
	        echo "MISSED vt_share_$$case"; exit 1; fi; \
	    grep -q "^FAIL" $(GRADE_CHECKS_DIR)/vt_share_$$case.log || { cat $(GRADE_CHECKS_DIR)/vt_share_$$case.log; echo "MISSED vt_share_$$case: no verdict"; exit 1; }; \
	    echo "caught vt_share_$$case: $$(grep -m1 '^FAIL' $(GRADE_CHECKS_DIR)/vt_share_$$case.log)"; \
	done

# hold buffers of each level's final database, by the class of path that they stand on
hold-buffers-1200: $(call grade_final_views,odb)
	@status=0; for level in $(GRADE_LEVELS); do \
	    echo "$$level"; \
	    HOLD_DB=build/$$level/final.odb timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/hold_buffers.tcl > build/$$level/logs/hold_buffers.log 2>&1 || status=1; \
	    grep "^HOLD " build/$$level/logs/hold_buffers.log; \
	    grep -q "^HOLD total " build/$$level/logs/hold_buffers.log || { tail -3 build/$$level/logs/hold_buffers.log; status=1; }; \
	done; \
	overall=0; for level in $(GRADE_LEVELS); do \
	    count=$$(sed -n 's/^HOLD total *//p' build/$$level/logs/hold_buffers.log); \
	    overall=$$((overall + $${count:-0} * $$([ $$level = esu_lane_1200 ] && echo 4 || echo 1))); \
	done; \
	echo "HOLD overall, the lane counted four times: $$overall"; exit $$status

# A database that is not there must fail without a count.
hold-buffers-1200-selftest:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@if HOLD_DB=$(GRADE_CHECKS_DIR)/missing.odb timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/hold_buffers.tcl > $(GRADE_CHECKS_DIR)/hold_buffers_missing.log 2>&1; then \
	    echo "MISSED: a missing database passed"; exit 1; fi
	@! grep -q "^HOLD total " $(GRADE_CHECKS_DIR)/hold_buffers_missing.log || { echo "MISSED: a missing database was counted"; exit 1; }
	@echo "caught: $$(tail -1 $(GRADE_CHECKS_DIR)/hold_buffers_missing.log)"

# func setup at SS and hold at FF through every scan port of the grade's top, whose chains are stitched
# near their fixed pins; a port under 0 ps fails
SCAN_PORTS_1200 := $(GRADE_CHECKS_DIR)/scan_ports
scan-ports-1200: build/esu_top_1200/final.v build/esu_top_1200/final.spef
	@mkdir -p $(SCAN_PORTS_1200)
	@$(call port_slacks,level,esu_top_1200,slow,constraints/esu_top_1200.func.sdc,$(SCAN_PORTS_1200)/func_slow.slacks)
	@$(call port_slacks,level,esu_top_1200,fast,constraints/esu_top_1200.func.sdc,$(SCAN_PORTS_1200)/func_fast.slacks)
	@python3 scripts/scan_port_slacks.py $(SCAN_PORTS_1200)/func_slow.slacks $(SCAN_PORTS_1200)/func_fast.slacks \
	    | tee $(SCAN_PORTS_1200)/scan_ports.txt; exit $${PIPESTATUS[0]}
scan-ports-1200-selftest:
	@if python3 scripts/scan_port_slacks.py tests/cases/scan_port_slacks_negative.slacks tests/cases/scan_port_slacks_negative.slacks \
	    > /dev/null; then echo "MISSED scan_port_slacks_negative"; exit 1; fi
	@echo "caught scan_port_slacks_negative"

# distance from each edge, load and result port of the grade's top to its register, a report for the run
# record; a database that cannot be read fails
port-registers-1200: build/esu_top_1200/final.odb
	@$(call grade_env,$(call grade_partition_files,.lef)) PORT_DB=build/esu_top_1200/final.odb timeout $(CHECK_TIMEOUT) \
	    $(PNR_RUN) scripts/port_registers.tcl > build/esu_top_1200/logs/port_registers.log 2>&1; status=$$?; \
	    grep "^PORT_REGISTERS" build/esu_top_1200/logs/port_registers.log; exit $$status
port-registers-1200-selftest:
	@mkdir -p $(GRADE_CHECKS_DIR)
	@if $(call grade_env,$(call grade_partition_files,.lef)) PORT_DB=$(GRADE_CHECKS_DIR)/missing.odb timeout $(CHECK_TIMEOUT) \
	    $(PNR_RUN) scripts/port_registers.tcl > $(GRADE_CHECKS_DIR)/port_registers_missing.log 2>&1; then \
	    echo "MISSED: a missing database passed"; exit 1; fi
	@echo "caught: $$(grep PORT_REGISTERS $(GRADE_CHECKS_DIR)/port_registers_missing.log)"

checks-1200: flat-timing-1200 scan-sim-1200 reset-sim-1200 equiv-1200 floorplan-check-1200 vt-share-1200 hold-buffers-1200 scan-ports-1200
checks-1200-selftest: flat-timing-1200-selftest scan-sim-1200-selftest reset-sim-1200-selftest floorplan-selftest-1200 \
    vt-share-1200-selftest hold-buffers-1200-selftest scan-ports-1200-selftest port-registers-1200-selftest

.PHONY: port-registers-1200 port-registers-1200-selftest scan-ports-1200 scan-ports-1200-selftest flat-timing-1200 flat-timing-1200-selftest scan-sim-1200 scan-sim-1200-selftest reset-sim-1200 reset-sim-1200-selftest \
    equiv-1200 floorplan-check-1200 floorplan-selftest-1200 vt-share-1200 vt-share-1200-selftest hold-buffers-1200 \
    hold-buffers-1200-selftest checks-1200 checks-1200-selftest \
    $(addprefix floorplan-check-,$(GRADE_LEVELS)) $(addprefix floorplan-selftest-,$(GRADE_LEVELS))

# hand-off constraints of the grade, proved as the base grade's, beside them in the same folder
GRADE_HANDOFF_SDC_STEMS := $(foreach level,$(GRADE_LEVELS),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))

handoff-sdc-1200:
	@mkdir -p $(HANDOFF_SDC_DIR)
	@rm -f $(foreach level,$(GRADE_LEVELS),$(HANDOFF_SDC_DIR)/$(level).*)
	@$(MAKE) --no-print-directory -k -j4 $(addprefix $(HANDOFF_SDC_DIR)/,$(addsuffix .proof,$(GRADE_HANDOFF_SDC_STEMS)))
	@sort -t ' ' -k 6 -g $(foreach level,$(GRADE_LEVELS),$(HANDOFF_SDC_DIR)/$(level).*.proof) | tail -1 | sed 's/^/largest: /'

handoff-sdc-check-1200: HANDOFF_CHECK_DIR = $(GRADE_HANDOFF)
handoff-sdc-check-1200:
	@mkdir -p $(CHECKS_DIR)/handoff_sdc_check
	@status=0; $(foreach level,$(GRADE_LEVELS),for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    sdc=$(GRADE_HANDOFF)/$(level)/$(level).$$mode.$$corner.sdc; log=$(CHECKS_DIR)/handoff_sdc_check/$(level).$$mode.$$corner.log; \
	    $(call grade_env) $(call handoff_sdc_check,$(level),$$corner,$$sdc,$$log) || status=1; \
	    grep -h "^HANDOFF_SDC_CHECK" $$log || { tail -3 $$log; status=1; }; \
	done; done;) exit $$status

# the base grade's cases on the grade's top, with the grade's period where they name the base grade's
handoff-sdc-1200-selftest: HANDOFF_CHECK_DIR = $(GRADE_HANDOFF)
handoff-sdc-1200-selftest:
	@test -n "$(HANDOFF_SDC_CASES)" || { echo "no hand-off constraint cases"; exit 1; }
	@mkdir -p $(GRADE_CHECKS_DIR)/handoff_sdc_selftest
	@good=$(GRADE_HANDOFF)/esu_top_1200/esu_top_1200.func.slow.sdc; [ -s $$good ] || { echo "no $$good"; exit 1; }; \
	for case in $(HANDOFF_SDC_CASES); do \
	    name=$$(basename $$case .sed); bad=$(GRADE_CHECKS_DIR)/handoff_sdc_selftest/$$name.sdc; \
	    sed 's/937\.5/833.3/g' $$case > $(GRADE_CHECKS_DIR)/handoff_sdc_selftest/$$name.sed; \
	    sed -f $(GRADE_CHECKS_DIR)/handoff_sdc_selftest/$$name.sed $$good > $$bad; ! cmp -s $$good $$bad || { echo "$$case changes nothing"; exit 1; }; \
	    if $(call grade_env) $(call handoff_sdc_check,esu_top_1200,slow,$$bad,$$bad.log); then echo "MISSED $$case"; exit 1; fi; \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    grep -q "^HANDOFF_SDC_CHECK FAIL: .*$$expected" $$bad.log || { tail -3 $$bad.log; echo "MISSED $$case: no verdict with '$$expected'"; exit 1; }; \
	    echo "caught $$name: $$(grep -m1 '^HANDOFF_SDC_CHECK FAIL' $$bad.log)"; \
	done

# the grade top's timing view against flat timing, and the grade partitions' views inside it, to the
# base grade's bar of 18.75 ps
GRADE_VIEW_CHECK_DIR := $(GRADE_CHECKS_DIR)/view_check
grade_view_check_ready = test -s $(HANDOFF_SDC_DIR)/esu_top_1200.func.slow.sdc -a -s $(HANDOFF_SDC_DIR)/esu_top_1200.shift.fast.sdc \
    || { echo "no hand-off constraints of the grade: make handoff-sdc-1200"; exit 1; }
grade_view_title = Timing view of esu_top in the speed grade 1200 $(if $(filter underated,$(1)),as written,with the derates of its constraints) \
    against flat timing, $(2) mode, view slack less flat slack, ps

view-check-1200 view-check-1200-selftest: VIEW_CHECK_TOP := esu_top_1200
view-check-1200:
	@$(grade_view_check_ready)
	@rm -rf $(GRADE_VIEW_CHECK_DIR)
	@mkdir -p $(GRADE_VIEW_CHECK_DIR)/partitions
	@$(call view_check_sessions,$(GRADE_VIEW_CHECK_DIR),$(HANDOFF_SDC_DIR))
	@$(call partition_sessions,$(GRADE_VIEW_CHECK_DIR)/partitions,$(VIEW_CHECK_MODES),$(VIEW_CHECK_CORNERS))
	@status=0; $(foreach mode,$(VIEW_CHECK_MODES), \
	    $(call compare_view,$(GRADE_VIEW_CHECK_DIR),$(mode),underated,$(HANDOFF_VIEWS)/esu_top_1200) --record-only \
	        --label "1200 as written, $(mode), " --title "$(call grade_view_title,underated,$(mode))" || status=1; \
	    $(call compare_view,$(GRADE_VIEW_CHECK_DIR),$(mode),view,$(HANDOFF_VIEWS)/esu_top_1200) --label "1200, $(mode), " \
	        --title "$(call grade_view_title,view,$(mode))" || status=1;) \
	$(foreach level,$(PARTITION_LEVELS),$(foreach mode,$(VIEW_CHECK_MODES), \
	    $(call compare_partition,$(GRADE_VIEW_CHECK_DIR)/partitions,$(mode),underated,$(level),$(VIEW_CHECK_CORNERS)) --record-only \
	        --label "$(level)_1200 as written, $(mode), " \
	        --title "Timing view of $(level) in the speed grade 1200 as written inside the top against flat timing, $(mode) mode, view slack less flat slack, ps" \
	        || status=1; \
	    $(call compare_partition,$(GRADE_VIEW_CHECK_DIR)/partitions,$(mode),view,$(level),$(VIEW_CHECK_CORNERS)) --label "$(level)_1200, $(mode), " \
	        --title "Timing view of $(level) in the speed grade 1200 inside the top with the derates of its constraints against flat timing, $(mode) mode, view slack less flat slack, ps" \
	        || status=1;)) exit $$status

# The grade top's views with clock-to-output arcs 5% short must fail in the functional mode.
view-check-1200-selftest: VIEW_CHECK_MODES := func
view-check-1200-selftest:
	@$(grade_view_check_ready)
	@rm -rf $(GRADE_VIEW_CHECK_DIR)/short
	@mkdir -p $(GRADE_VIEW_CHECK_DIR)/short/views
	@for corner in $(VIEW_CHECK_CORNERS); do \
	    view=$(HANDOFF_VIEWS)/esu_top_1200/esu_top_$$corner.lib; short=$(GRADE_VIEW_CHECK_DIR)/short/views/esu_top_$$corner.lib; \
	    $(short_arcs) $$view > $$short; ! cmp -s $$view $$short || { echo "short: the copy is unchanged"; exit 1; }; \
	done
	@$(call view_check_sessions,$(GRADE_VIEW_CHECK_DIR)/short,$(HANDOFF_SDC_DIR),VIEW_DIR=$(GRADE_VIEW_CHECK_DIR)/short/views)
	@if $(call compare_view,$(GRADE_VIEW_CHECK_DIR)/short,func,view,$(GRADE_VIEW_CHECK_DIR)/short/views) --title short \
	    > $(GRADE_VIEW_CHECK_DIR)/short/verdict.log; then cat $(GRADE_VIEW_CHECK_DIR)/short/verdict.log; echo "MISSED: the short view passed"; exit 1; fi
	@grep -q "^VIEW_CHECK optimistic: .* clock to output. late" $(GRADE_VIEW_CHECK_DIR)/short/verdict.log \
	    || { tail -5 $(GRADE_VIEW_CHECK_DIR)/short/verdict.log; echo "MISSED: short not caught for its own reason"; exit 1; }
	@echo "caught short: $$(grep -m1 '^VIEW_CHECK optimistic' $(GRADE_VIEW_CHECK_DIR)/short/verdict.log)"

.PHONY: handoff-sdc-1200 handoff-sdc-check-1200 handoff-sdc-1200-selftest view-check-1200 view-check-1200-selftest

# integration figures of the grade's top, with the port budgets of every level and the reset margins
# The grade's top is laid out on the pin table, so the figures give no pin table of their own and fail
# unless its final layout passes the pin check.
# The top's full sign-off run may hold an older power figure than a later run of power and IR alone, so
# the top's report is read from GRADE_TOP_SIGNOFF, which can name that run's folder instead.
GRADE_INTEGRATION_DIR := $(GRADE_CHECKS_DIR)/integration_figures
GRADE_TOP_SIGNOFF := $(INTEGRATION_BUILD)/signoff/esu_top_1200
GRADE_BUDGET_SDCS := $(foreach level,esu_top_1200 $(GRADE_PARTITIONS),$(call level_sdc,$(level),func))
grade_integration_env = LEVEL=esu_top_1200 SDC=$(call level_sdc,esu_top_1200,func) BUDGET_SDCS="$(GRADE_BUDGET_SDCS)" \
    PARTITION_CLOCKS=1 RESET_MARGINS=1 $(call grade_env)

integration-figures-1200:
	@test -n "$(BUILD_COMMIT)" || { echo "INTEGRATION_FIGURES FAIL: BUILD_COMMIT must name the commit that the build was made from"; exit 1; }
	@rm -rf $(GRADE_INTEGRATION_DIR) $(GRADE_CHECKS_DIR)/integration_figures.txt
	@mkdir -p $(GRADE_INTEGRATION_DIR)
	@$(call pin_check,$(INTEGRATION_BUILD)/esu_top_1200/final.def,$(GRADE_INTEGRATION_DIR)/pins.log)
	@$(call integration_figures,esu_top_1200,,$(grade_integration_env),$(GRADE_INTEGRATION_DIR))
	@python3 scripts/integration_figures.py $(GRADE_INTEGRATION_DIR)/esu_top_1200.txt --target integration-figures-1200 \
	    --commit $(BUILD_COMMIT) --build $(INTEGRATION_BUILD) --signoff $(INTEGRATION_BUILD)/signoff \
	    --top-builds $(INTEGRATION_BUILD)/esu_top_1200 --levels $(GRADE_LEVELS) --report esu_top_1200=$(GRADE_TOP_SIGNOFF) \
	    --leakage --output $(GRADE_CHECKS_DIR)/integration_figures.txt

.PHONY: integration-figures-1200

# static IR drop map of the grade's top, from its sign-off run
doc/images/esu_top_1200_ir.png: build/signoff/esu_top_1200/ir/VDD.voltage.csv build/signoff/esu_top_1200/ir/VSS.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py --ir-dir build/signoff/esu_top_1200/ir --out $@
ir-map-1200: doc/images/esu_top_1200_ir.png
# A voltage line that does not read must stop the map.
ir-map-selftest:
	@mkdir -p $(CHECKS_DIR)/ir_map
	@if python3 scripts/ir_map.py --ir-dir tests/cases/ir_map_bad --out $(CHECKS_DIR)/ir_map/bad.png > $(CHECKS_DIR)/ir_map/bad.log; then \
	    echo "MISSED ir_map_bad"; exit 1; fi
	@echo "caught: $$(cat $(CHECKS_DIR)/ir_map/bad.log)"
.PHONY: ir-map-1200 ir-map-selftest
