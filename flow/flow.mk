# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
VT_TAGS := R L
cell_libs = $(foreach vt,$(or $(2),$(VT_TAGS)),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(group)))
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
export SLOW_LIB_FILES := $(call cell_libs,SS)
export FAST_LIB_FILES := $(call cell_libs,FF)
export TYPICAL_LIB_FILES := $(call cell_libs,TT)
export LEF_FILES := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,$(VT_TAGS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(KIT_LEF)/$(macro).lef)

# Flops without a scan twin (DFFHQx4, negative-edge, set and reset, latches) stay out, and so do the scan
# flops until the swap after the floorplan. The smallest cells crowd the pins of ASAP7's rows.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# levels
LEVELS := esu_mem esu_lane esu_top
esu_mem_TOP := esu_mem
esu_mem_RTL := rtl/esu_sync.sv rtl/esu_clock_gate.sv rtl/esu_sram_feature.sv rtl/esu_sram_term.sv $(sort $(wildcard rtl/esu_mem*.sv))
esu_mem_CLOCKS := clk
esu_mem_KEEP := esu_mem_select esu_mem_bank esu_mem_port

build/esu_mem/synth.sum: $(esu_mem_RTL) constraints/esu_mem.func.sdc flow/flow.mk

esu_lane_TOP := esu_lane
esu_lane_RTL := rtl/esu_sync.sv rtl/esu_clock_gate.sv rtl/esu_sram_replay.sv rtl/esu_weight_table.sv rtl/esu_bf16_to_fixed.sv \
    $(sort $(wildcard rtl/esu_lane*.sv))
esu_lane_CLOCKS := clk

build/esu_lane/synth.sum: $(esu_lane_RTL) constraints/esu_lane.func.sdc flow/flow.mk

# The top reads the partitions as macros, by their abstracts and a timing view for each corner, which
# the stages get in their environment.
PARTITIONS := esu_lane esu_mem
esu_top_TOP := esu_top
esu_top_RTL := rtl/esu_sync.sv rtl/esu_clock_gate.sv rtl/esu_reset.sv rtl/esu_reg_front.sv rtl/esu_regs.sv \
    rtl/esu_ingress.sv rtl/esu_load_stage.sv rtl/esu_egress.sv rtl/esu_top.sv
esu_top_CLOCKS := clk reg_clk
esu_top_IMAGE_WIDTH := 2400
partition_views = $(foreach level,$(PARTITIONS),build/$(level)/$(level)$(1))
# Tools that run in a folder of their own, and the equivalence checker that refuses links, get real paths.
partition_files = $(foreach level,$(PARTITIONS),$(realpath build)/$(level)/$(level)$(1))

build/esu_top/synth.sum: $(esu_top_RTL) constraints/esu_top.func.sdc flow/flow.mk $(call partition_views,.lef) \
    $(call partition_views,_slow.lib)

esu_top_SYNTH_ENV = MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(call partition_files,_slow.lib)" \
    LEF_FILES="$(LEF_FILES) $(call partition_files,.lef)"
esu_top_ENV = LEF_FILES="$(LEF_FILES) $(call partition_files,.lef)" \
    SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(call partition_files,_slow.lib)" \
    FAST_LIB_FILES="$(FAST_LIB_FILES) $(call partition_files,_fast.lib)"
esu_top_GDS_FILES = $(foreach level,$(PARTITIONS),build/$(level)/final.gds)
build/esu_top/gds.sum: $(foreach level,$(PARTITIONS),build/$(level)/final.gds)

# speed grade 1200
# Each level is built again with clk at 0.8333 ns, from the same scripts and with the SLVT flavour beside
# the other two. Synthesis reads the base grade's constraints, so that each level keeps its area and
# outline, and the speed comes from threshold swaps and sizing after placement. The top is revision 2's
# function, from the patched copy of the sources, and reads the grade's partitions.
GRADE_VT_TAGS := R L SL
GRADE_PARTITIONS := esu_lane_1200 esu_mem_1200
GRADE_LEVELS := $(GRADE_PARTITIONS) esu_top_1200
grade_env = LEF_FILES="$(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,$(GRADE_VT_TAGS),$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(KIT_LEF)/$(macro).lef) $(1)" \
    SLOW_LIB_FILES="$(call cell_libs,SS,$(GRADE_VT_TAGS)) $(2)" FAST_LIB_FILES="$(call cell_libs,FF,$(GRADE_VT_TAGS)) $(3)" \
    TYPICAL_LIB_FILES="$(call cell_libs,TT,$(GRADE_VT_TAGS)) $(4)"
grade_partition_files = $(foreach level,$(PARTITIONS),$(realpath build)/$(level)_1200/$(level)$(1))
grade_partition_views = $(foreach level,$(PARTITIONS),build/$(level)_1200/$(level)$(1))

$(foreach level,$(PARTITIONS) esu_top,$(eval $(level)_1200_BASE := $(level)))
$(foreach level,$(PARTITIONS) esu_top,$(eval $(level)_1200_TOP := $(level)))
$(foreach level,$(PARTITIONS) esu_top,$(eval $(level)_1200_VT_TAGS := $(GRADE_VT_TAGS)))
$(foreach level,$(PARTITIONS) esu_top,$(eval $(level)_1200_shift_CONSTRAINTS := $(level)))
$(foreach level,$(PARTITIONS) esu_top,$(eval $(level)_1200_SYNTH_SDC := constraints/$(level).func.sdc))
$(foreach level,$(PARTITIONS),$(eval $(level)_1200_ENV = $(call grade_env)))
esu_mem_1200_RTL := $(esu_mem_RTL)
esu_mem_1200_CLOCKS := $(esu_mem_CLOCKS)
esu_mem_1200_KEEP := $(esu_mem_KEEP)
build/esu_mem_1200/synth.sum: $(esu_mem_RTL) constraints/esu_mem.func.sdc flow/flow.mk
esu_lane_1200_RTL := $(esu_lane_RTL)
esu_lane_1200_CLOCKS := $(esu_lane_CLOCKS)
build/esu_lane_1200/synth.sum: $(esu_lane_RTL) constraints/esu_lane.func.sdc flow/flow.mk

# Revision 2's sources are patched into a copy (eco/eco.mk).
ECO_DIR := build/esu_top_eco
ECO_SRC := $(ECO_DIR)/src
esu_top_1200_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(esu_top_RTL))
esu_top_1200_CLOCKS := $(esu_top_CLOCKS)
esu_top_1200_IMAGE_WIDTH := $(esu_top_IMAGE_WIDTH)
esu_top_1200_SYNTH_ENV = MACRO_LIB_FILES="$(MACRO_LIB_FILES) $(call grade_partition_files,_slow.lib)" \
    LEF_FILES="$(LEF_FILES) $(call grade_partition_files,.lef)"
esu_top_1200_ENV = $(call grade_env,$(call grade_partition_files,.lef),$(call grade_partition_files,_slow.lib),\
    $(call grade_partition_files,_fast.lib),$(call grade_partition_files,_typical.lib))
esu_top_1200_GDS_FILES = $(foreach level,$(GRADE_PARTITIONS),build/$(level)/final.gds)
build/esu_top_1200/synth.sum: $(esu_top_1200_RTL) constraints/esu_top.func.sdc flow/flow.mk $(call grade_partition_views,.lef) \
    $(call grade_partition_views,_slow.lib)
build/esu_top_1200/gds.sum: $(foreach level,$(GRADE_PARTITIONS),build/$(level)/final.gds)
build/esu_top_1200/equiv.sum: $(call grade_partition_views,_slow.lib)
# Both grades' tops take their pins from the top's pin table.
build/esu_top/floorplan.sum build/esu_top_1200/floorplan.sum: constraints/esu_top.pins.csv flow/lib/pin_table.tcl

# layout stages, each from the database of the one before
# A stage depends on a checksum of its inputs, which is written again only when one of them changes
# in content, so that a new date alone redoes nothing.
FORCE:
.PHONY: FORCE
inputs_sum = @mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FLOW_LIB := flow/lib/setup.tcl flow/lib/checks.tcl
STAGE_SETUP = $(FLOW_LIB) flow/%/setup.tcl constraints/%.func.sdc
# A level may take another level's constraints, as a revision of it does, or one mode's, as a speed
# grade does in shift.
level_sdc = constraints/$(or $($(1)_$(2)_CONSTRAINTS),$($(1)_CONSTRAINTS),$(1)).$(2).sdc
# A speed grade runs the scripts of the level that it builds again.
level_scripts = $(or $($(1)_BASE),$(1))
stage = @mkdir -p build/$(1)/logs; \
    LEVEL=$(1) BASE_LEVEL=$($(1)_BASE) BUILD_DIR=build/$(1) SDC_FILE=$(call level_sdc,$(1),func) \
    SHIFT_SDC_FILE=$(call level_sdc,$(1),shift) CORNER=$(3) PNR_HOOK=$($(1)_PNR_HOOK) $(4) $($(1)_ENV) \
    $(PNR_RUN) flow/lib/$(2).tcl > build/$(1)/logs/$(call stage_log,$(2),$(3),$(5)).log 2>&1 || { tail -30 build/$(1)/logs/$(call stage_log,$(2),$(3),$(5)).log; exit 1; }
stage_log = $(or $(3),$(1)$(if $(2),_$(2)))

build/%/floorplan.sum: build/%/synth.v flow/lib/floorplan.tcl flow/%/setup.tcl constraints/%.func.sdc $(FLOW_LIB) FORCE
	$(inputs_sum)
build/%/scan.sum: build/%/floorplan.odb flow/lib/scan.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)
build/%/gplace.sum: build/%/scan.odb flow/lib/gplace.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)
build/%/stitch.sum: build/%/gplace.odb flow/lib/stitch.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)
build/%/place.sum: build/%/stitch.odb flow/lib/place.tcl flow/lib/vt.tcl flow/lib/spares.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)
build/%/groute.sum: build/%/place.odb flow/lib/groute.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)
build/%/cts.sum: build/%/groute.odb flow/lib/cts.tcl flow/lib/scan_reorder.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval build/$(level)/floorplan.sum: flow/$(call level_scripts,$(level))/floorplan.tcl \
    $(if $($(level)_BASE),flow/$($(level)_BASE)/setup.tcl)))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(foreach stage,scan gplace stitch place groute cts route eco final,build/$(level)/$(stage).sum): \
    $(call level_sdc,$(level),shift) $(if $($(level)_BASE),flow/$($(level)_BASE)/setup.tcl)))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval build/$(level)/gplace.sum: $(wildcard flow/$(call level_scripts,$(level))/repeaters.tcl)))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval build/$(level)/cts.sum: $(wildcard flow/$(call level_scripts,$(level))/clock.tcl)))
build/%/route.sum: build/%/cts.odb flow/lib/route.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)
build/%/eco.sum: build/%/route.odb build/%/route.spef flow/lib/eco.tcl flow/lib/hold_trim.tcl flow/lib/scan_enable.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval build/$(level)/eco.sum: $(wildcard flow/$(call level_scripts,$(level))/eco.tcl)))
build/%/final.sum: build/%/eco.odb flow/lib/final.tcl $(STAGE_SETUP) FORCE
	$(inputs_sum)

build/%/floorplan.odb: build/%/floorplan.sum
	$(call stage,$*,floorplan)
build/%/scan.odb: build/%/scan.sum
	$(call stage,$*,scan)
build/%/gplace.odb: build/%/gplace.sum
	$(call stage,$*,gplace)
build/%/stitch.odb: build/%/stitch.sum
	$(call stage,$*,stitch)
build/%/place.odb: build/%/place.sum
	$(call stage,$*,place)
build/%/place.v build/%/place.def: build/%/place.odb ;
build/%/groute.odb: build/%/groute.sum
	$(call stage,$*,groute)
build/%/cts.odb: build/%/cts.sum
	$(call stage,$*,cts)
build/%/route.odb: build/%/route.sum
	$(call stage,$*,route)
build/%/eco.odb: build/%/eco.sum
	$(call stage,$*,eco)
build/%/final.odb: build/%/final.sum
	$(call stage,$*,final)
build/%/final.def build/%/final.v: build/%/final.odb ;

# clock figures of a top after its tree, one session a corner: insertion at the top's registers and the
# partition pins, the port registers against the mean arrival, the load port's and the worst slack
build/%/clock_figures.txt: build/%/cts.odb flow/lib/clock_figures.tcl
	$(call stage,$*,clock_figures,slow,,clock_figures_slow)
	$(call stage,$*,clock_figures,fast,,clock_figures_fast)
	grep -h "^FIGURE" build/$*/logs/clock_figures_slow.log build/$*/logs/clock_figures_fast.log > $@
$(foreach level,esu_top esu_top_1200,$(eval $(level)-clock-figures: build/$(level)/clock_figures.txt))
.PHONY: esu_top-clock-figures esu_top_1200-clock-figures

# parasitics of a routed stage, in a session of their own
build/%/route_extract.sum: build/%/route.odb flow/lib/extract.tcl FORCE
	$(inputs_sum)
build/%/route.spef: build/%/route_extract.sum
	$(call stage,$*,extract,,EXTRACT_STAGE=route,route_extract)
build/%/final_extract.sum: build/%/final.odb flow/lib/extract.tcl FORCE
	$(inputs_sum)
build/%/final.spef: build/%/final_extract.sum
	$(call stage,$*,extract,,EXTRACT_STAGE=final,final_extract)

# GDS merged from the final DEF and the kit's cell layouts
# The kit has no layout for its SRAM stand-ins, which stay empty cells. A level adds the layouts of its
# partitions in LEVEL_GDS_FILES.
KIT_GDS := $(PLATFORM_DIR)/gds
build/%/gds.sum: build/%/final.odb flow/lib/gds.py FORCE
	$(inputs_sum)
build/%/final.gds: build/%/gds.sum
	@TOP=$($*_TOP) DEF_FILE=build/$*/final.def GDS_OUT=$@ KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    GDS_FILES="$(foreach vt,$(or $($*_VT_TAGS),$(VT_TAGS)),$(KIT_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds) $($*_GDS_FILES)" \
	    GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' $($*_ENV) \
	    klayout -zz -r flow/lib/gds.py > build/$*/logs/gds.log 2>&1 || { tail -30 build/$*/logs/gds.log; exit 1; }

# partition abstracts, one session a corner
# They come from the final database once the level has one, and from the placed one until then.
abstract_stage = $(if $(wildcard build/$(1)/final.odb),final,place)
define abstract_rules
build/$(1)/abstract.sum: build/$(1)/$(call abstract_stage,$(1)).odb $(if $(filter final,$(call abstract_stage,$(1))),build/$(1)/final.spef) \
    flow/lib/abstract.tcl $(wildcard flow/$(call level_scripts,$(1))/abstract.tcl) FORCE
	$$(inputs_sum)
build/$(1)/$($(1)_TOP).lef: build/$(1)/abstract.sum
	$$(call stage,$(1),abstract,slow,ABSTRACT_STAGE=$(call abstract_stage,$(1)))
	$$(call stage,$(1),abstract,fast,ABSTRACT_STAGE=$(call abstract_stage,$(1)))
	$$(call stage,$(1),abstract,typical,ABSTRACT_STAGE=$(call abstract_stage,$(1)))
build/$(1)/$($(1)_TOP)_slow.lib build/$(1)/$($(1)_TOP)_fast.lib build/$(1)/$($(1)_TOP)_typical.lib: build/$(1)/$($(1)_TOP).lef ;
$(1)-abstract: build/$(1)/$($(1)_TOP).lef
.PHONY: $(1)-abstract
endef
$(foreach level,$(PARTITIONS) $(GRADE_PARTITIONS),$(eval $(call abstract_rules,$(level))))

.PRECIOUS: build/%/synth.v build/%/floorplan.odb build/%/scan.odb build/%/gplace.odb build/%/stitch.odb build/%/place.odb build/%/groute.odb \
    build/%/cts.odb build/%/route.odb build/%/eco.odb build/%/final.odb build/%/route.spef \
    $(foreach stage,synth floorplan scan gplace stitch place groute cts route eco final route_extract final_extract gds abstract equiv,build/%/$(stage).sum)

# revision 2 of the top
# A metal-only change on the routed database of revision 1, in its spare cells. Its reference for
# equivalence is the synthesis of the patched RTL, which the layout does not use.
esu_top_eco_TOP := esu_top
esu_top_eco_CONSTRAINTS := esu_top
esu_top_eco_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(esu_top_RTL))
esu_top_eco_CLOCKS := $(esu_top_CLOCKS)
esu_top_eco_PNR_HOOK = $(esu_top_PNR_HOOK)
esu_top_eco_SYNTH_ENV = $(esu_top_SYNTH_ENV)
esu_top_eco_ENV = $(esu_top_ENV)
esu_top_eco_GDS_FILES = $(esu_top_GDS_FILES)
ECO_SETUP := $(FLOW_LIB) flow/esu_top/setup.tcl flow/esu_top_eco/setup.tcl constraints/esu_top.func.sdc constraints/esu_top.shift.sdc

$(ECO_SRC)/rtl/%.sv: $(ECO_DIR)/src.stamp ;
build/esu_top_eco/synth.sum: $(esu_top_eco_RTL) constraints/esu_top.func.sdc flow/flow.mk $(call partition_views,.lef) \
    $(call partition_views,_slow.lib)
build/esu_top_eco/eco.sum: build/esu_top/final.odb build/esu_top/final.spef eco/esu_top_r2.tcl flow/lib/spare_eco.tcl $(ECO_SETUP) FORCE
	$(inputs_sum)
build/esu_top_eco/final.sum: build/esu_top_eco/eco.odb flow/lib/final.tcl $(ECO_SETUP) FORCE
	$(inputs_sum)
build/esu_top_eco/eco.odb: build/esu_top_eco/eco.sum
	$(call stage,esu_top_eco,spare_eco)
build/esu_top_eco/gds.sum: $(esu_top_GDS_FILES)
esu_top_eco-synth: build/esu_top_eco/synth.v
esu_top_eco-final: build/esu_top_eco/final.gds build/esu_top_eco/final.spef
esu_top_eco-equiv: build/esu_top_eco/equiv.pass
.PHONY: esu_top_eco-synth esu_top_eco-final esu_top_eco-equiv

# pictures, cut to 32 colours to keep them small
doc/images/%_place.png: build/%/place.odb flow/lib/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/$*/place.def IMAGE_FILE=$@ IMAGE_WIDTH=$($*_IMAGE_WIDTH) $($*_ENV) \
	    openroad -no_init -exit flow/lib/image.tcl > build/$*/logs/place_image.log 2>&1
	convert $@ -colors 32 PNG8:$@
doc/images/%_final.png: build/%/final.odb flow/lib/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/$*/final.def IMAGE_FILE=$@ IMAGE_WIDTH=$($*_IMAGE_WIDTH) $($*_ENV) \
	    openroad -no_init -exit flow/lib/image.tcl > build/$*/logs/final_image.log 2>&1
	convert $@ -colors 32 PNG8:$@
doc/images/%_congestion.png: build/%/place.odb flow/lib/congestion_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=$* IMAGE_DEF=build/$*/place.def IMAGE_FILE=$@ $($*_ENV) \
	    openroad -no_init -exit flow/lib/congestion_image.tcl > build/$*/logs/congestion_image.log 2>&1
	convert $@ -colors 32 PNG8:$@

# targets
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-synth: build/$(level)/synth.v))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-floorplan: build/$(level)/floorplan.odb))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-place: build/$(level)/place.odb))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-groute: build/$(level)/groute.odb))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-cts: build/$(level)/cts.odb))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-route: build/$(level)/route.odb))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-eco: build/$(level)/eco.odb))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-final: build/$(level)/final.gds))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-equiv: build/$(level)/equiv.pass))
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(level)-images: doc/images/$(level)_place.png doc/images/$(level)_congestion.png))
.PHONY: $(foreach level,$(LEVELS) $(GRADE_LEVELS),$(addprefix $(level)-,synth floorplan place groute cts route eco final equiv images))
