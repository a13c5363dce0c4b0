SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PNR_RUN := $(PNR) -no_init -exit

# a level's settings that only the layout tool has, read after each stage's database
esu_top_PNR_HOOK := tools/pnr_esu_top.tcl
esu_top_1200_PNR_HOOK := $(esu_top_PNR_HOOK)

# synthesis
build/%/synth.sum: tools/synth.tcl FORCE
	$(inputs_sum)
build/%/synth.v: build/%/synth.sum
	@mkdir -p $(@D)/logs
	DESIGN=$($*_TOP) RESULTS=$(@D) RTL_FILES="$($*_RTL)" KEEP_MODULES="$($*_KEEP)" SDC_FILE=$(or $($*_SYNTH_SDC),$(call level_sdc,$*,func)) $($*_SYNTH_ENV) \
	    $(SYNTH) tools/synth.tcl > $(@D)/logs/synth.log 2>&1 || { tail -30 $(@D)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/logs/synth.log

# equivalence of the placed netlist with the RTL
# The top is proved with the partitions as boxes, read from their timing views, and each partition at
# its own level.
build/%/equiv.sum: build/%/place.v tools/eqcheck.sh tools/merge_gate_copies.py FORCE
	$(inputs_sum)
build/esu_top/equiv.sum: build/esu_lane/esu_lane_slow.lib build/esu_mem/esu_mem_slow.lib
build/%/equiv.pass: build/%/equiv.sum
	@rm -f $@
	$($*_ENV) tools/eqcheck.sh $($*_TOP) build/$* "$($*_RTL)" build/$*/place.v "$($*_CLOCKS)"
	@touch $@
# Revision 2 of the top is proved on its final netlist, which holds the change, against its patched RTL.
build/esu_top_eco/equiv.sum: build/esu_top_eco/final.v build/esu_top_eco/synth.v tools/eqcheck.sh \
    tools/merge_gate_copies.py build/esu_lane/esu_lane_slow.lib build/esu_mem/esu_mem_slow.lib FORCE
	$(inputs_sum)
build/esu_top_eco/equiv.pass: build/esu_top_eco/equiv.sum
	@rm -f $@
	$(esu_top_eco_ENV) tools/eqcheck.sh esu_top build/esu_top_eco "$(esu_top_eco_RTL)" build/esu_top_eco/final.v "$(esu_top_eco_CLOCKS)"
	@touch $@
# Revision 1's final netlist must differ from revision 2's RTL.
esu_top_eco-equiv-selftest: build/esu_top_eco/synth.v
	@rm -rf build/checks/eco_equiv_selftest
	@mkdir -p build/checks/eco_equiv_selftest
	@cp -r build/esu_top_eco/stages build/checks/eco_equiv_selftest/
	@if $(esu_top_eco_ENV) tools/eqcheck.sh esu_top build/checks/eco_equiv_selftest "$(esu_top_eco_RTL)" build/esu_top/final.v \
	    "$(esu_top_eco_CLOCKS)" > build/checks/eco_equiv_selftest.log 2>&1; then echo "MISSED: revision 1 passed as revision 2"; exit 1; fi
	@grep -q "NOT-EQUIVALENT" build/checks/eco_equiv_selftest.log || { tail -5 build/checks/eco_equiv_selftest.log; echo "MISSED: no verdict"; exit 1; }
	@echo "caught: $$(grep -m1 'Found difference' build/checks/eco_equiv_selftest.log | sed 's/.*\[eqcheck\] //')"
.PHONY: esu_top_eco-equiv-selftest
# The grade's top is proved on its final netlist against revision 2's patched RTL, as revision 2 is.
build/esu_top_1200/equiv.sum: build/esu_top_1200/final.v build/esu_top_1200/synth.v tools/eqcheck.sh \
    tools/merge_gate_copies.py $(call grade_partition_views,_slow.lib) FORCE
	$(inputs_sum)
build/esu_top_1200/equiv.pass: build/esu_top_1200/equiv.sum
	@rm -f $@
	$(esu_top_1200_ENV) tools/eqcheck.sh esu_top build/esu_top_1200 "$(esu_top_1200_RTL)" build/esu_top_1200/final.v "$(esu_top_1200_CLOCKS)"
	@touch $@
# Revision 1's final netlist, with the base grade's partitions, must differ from the grade's RTL.
esu_top_1200-equiv-selftest: build/esu_top_1200/synth.v
	@rm -rf build/checks/grade_1200/equiv_selftest
	@mkdir -p build/checks/grade_1200/equiv_selftest
	@cp -r build/esu_top_1200/stages build/checks/grade_1200/equiv_selftest/
	@if $(esu_top_1200_ENV) tools/eqcheck.sh esu_top build/checks/grade_1200/equiv_selftest "$(esu_top_1200_RTL)" build/esu_top/final.v \
	    "$(esu_top_1200_CLOCKS)" > build/checks/grade_1200/equiv_selftest.log 2>&1; then echo "MISSED: revision 1 passed as the grade's top"; exit 1; fi
	@grep -q "NOT-EQUIVALENT" build/checks/grade_1200/equiv_selftest.log || { tail -5 build/checks/grade_1200/equiv_selftest.log; echo "MISSED: no verdict"; exit 1; }
	@echo "caught: $$(grep -m1 'Found difference' build/checks/grade_1200/equiv_selftest.log | sed 's/.*\[eqcheck\] //')"
checks-1200-selftest: esu_top_1200-equiv-selftest
.PHONY: esu_top_1200-equiv-selftest
equiv: esu_lane-equiv esu_mem-equiv esu_top-equiv
.PHONY: equiv

# simulation of a bench from a file list
SIM_FLAGS := sim --threads 4

# tools that the project needs on the machine
TOOLS_NEEDED := signoff $(SYNTH) $(PNR) $(SIM) $(EQUIV) verilator openroad yosys klayout
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: tools-check
