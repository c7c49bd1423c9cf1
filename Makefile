# Column ADC back end: implementation flow by level and stage

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
BUILD := build
VIEWS := $(BUILD)/views

KIT_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB := $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_DIR)/lef/sky130_fd_sc_hd.lef
FLOW_CELL_LEF := $(VIEWS)/sky130_fd_sc_hd.lef
SRAM     := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
PLL      := pll_4ph
CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Cells that sign-off or the flow rejects: probe cells with metal on every
# layer, the low-power cells of other supply domains, and latches, which the
# RTL never infers. Scan lockup latches are made by name and not affected.
export DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* \
  sky130_fd_sc_hd__dlclkp_*

rtl_files = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# Partition
cadc_part_RTL    := $(call rtl_files,cadc_part)
cadc_part_KEEP   := cadc_col
cadc_part_BOXES  :=
cadc_part_LIBS   := $(SLOW_LIB)
cadc_part_VIEWS  :=

# Top level: the partition, SRAMs and PLL enter as cells of their own views.
PART_DIR         := $(BUILD)/cadc_part
PART_LIBS        := $(foreach corner,$(CORNERS),$(PART_DIR)/cadc_part_$(corner).lib)
cadc_top_RTL     := $(filter-out rtl/cadc_col.sv,$(call rtl_files,cadc_top))
cadc_top_KEEP    :=
cadc_top_BOXES   := cadc_part
cadc_top_LIBS    := $(SLOW_LIB) $(SRAM_LIB) views/pll/$(PLL)_ss_100C_1v60.lib \
  $(PART_DIR)/cadc_part_ss_100C_1v60.lib
cadc_top_VIEWS   := $(SRAM_LIB) $(VIEWS)/$(SRAM).lef views/pll/$(PLL).lef \
  $(foreach corner,$(CORNERS),views/pll/$(PLL)_$(corner).lib) $(PART_DIR)/cadc_part.lef $(PART_LIBS)

# Release 1.9's metal-only ECO of the top builds in a folder of its own and
# keeps the top's design name.
cadc_top_eco_DESIGN := cadc_top

FLOW_COMMON := flow/scripts/common.tcl flow/scripts/spares.tcl flow/$$*/settings.tcl $(TOOL_HOOKS) \
  $$(wildcard flow/$$*/hooks/*.tcl)

STAGES := synth floorplan pdn place cts route eco final gds

.PHONY: all $(foreach level,part top,$(addprefix $(level)-,$(STAGES))) part-abstract views handoff \
  equiv ci ci-flow signoff check-power-sources check-tool-names eco-src eco-synth eco-final eco-gds eco checks-eco clean FORCE
FORCE:

all: part-gds part-abstract top-gds

# Stage targets of each level
define stage_targets
$(1)-synth:     $$(BUILD)/cadc_$(1)/synth.v
$(1)-floorplan: $$(BUILD)/cadc_$(1)/2_floorplan.odb
$(1)-pdn:       $$(BUILD)/cadc_$(1)/3_pdn.odb
$(1)-place:     $$(BUILD)/cadc_$(1)/place.def $$(BUILD)/cadc_$(1)/place.png
$(1)-cts:       $$(BUILD)/cadc_$(1)/5_cts.odb
$(1)-route:     $$(BUILD)/cadc_$(1)/6_route.odb
$(1)-eco:       $$(BUILD)/cadc_$(1)/7_eco.odb
$(1)-final:     $$(BUILD)/cadc_$(1)/final.odb $$(BUILD)/cadc_$(1)/final.png
$(1)-gds:       $$(BUILD)/cadc_$(1)/final.gds
endef
$(foreach level,part top,$(eval $(call stage_targets,$(level))))

part-abstract:  $(PART_DIR)/cadc_part.lef $(PART_LIBS)
views:          $(SRAM_LIB) $(VIEWS)/$(SRAM).lef $(FLOW_CELL_LEF)

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds the checksums of its inputs and
# settings, and $(call stamp,TEXT) rewrites it only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run-time views of the SRAM
$(VIEWS)/views.stamp: flow/scripts/sram_views.py flow/scripts/view_copies.py FORCE
	$(call stamp,$(PDK_ROOT))

$(SRAM_LIB) $(VIEWS)/$(SRAM).lef &: $(VIEWS)/views.stamp
	$(PYTHON_EXE) flow/scripts/sram_views.py $(VIEWS)

# Cell LEF of the layout stages, with the diode's antenna values as
# sign-off reads them
$(VIEWS)/cells.stamp: flow/scripts/cell_views.py flow/scripts/view_copies.py FORCE
	$(call stamp,$(PDK_ROOT))

$(FLOW_CELL_LEF): $(VIEWS)/cells.stamp
	$(PYTHON_EXE) flow/scripts/cell_views.py $(VIEWS)

# NPC edge profiles of the cells, from the kit's layouts
$(VIEWS)/npc.stamp: flow/scripts/npc_abutments.py flow/scripts/view_copies.py FORCE
	$(call stamp,$(PDK_ROOT))

$(VIEWS)/npc_abutments.tcl: $(VIEWS)/npc.stamp
	$(PYTHON_EXE) flow/scripts/npc_abutments.py $(VIEWS)

# 1: synthesis
# A build folder that holds a variant of a level, such as the ECO's, names
# its design; the others are named after it.
level_design = $(or $($(1)_DESIGN),$(1))

$(BUILD)/%/1_synth.stamp: $$($$*_RTL) constraints/$$(call level_design,$$*).sdc $(SYNTH_SCRIPT) $$($$*_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $($*_KEEP) $($*_BOXES) $(DONT_USE))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	DESIGN=$(call level_design,$*) SYNTH_SOURCES='$($*_RTL)' SYNTH_KEEP='$($*_KEEP)' SYNTH_BLACKBOXES='$($*_BOXES)' \
	SYNTH_PARAMETERS='' SYNTH_LIBS='$($*_LIBS)' SYNTH_SDC=constraints/$(call level_design,$*).sdc SYNTH_SDC_DIR=/opt/signoff \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_STAGES=$(@D)/stages \
	$(call SYNTH_RUN,$(@D)/logs/1_synth.log)
	@if grep -E '^\s*sky130_fd_sc_hd__dl' $@; then echo "$@: latches in the netlist"; rm $@; exit 1; fi
	@grep -E '^\s+[0-9]+\s+[0-9.]+\s+cells' $(@D)/reports/cells.rpt
	cp $@ $(@D)/synth.v

$(BUILD)/%/synth.v: $(BUILD)/%/1_synth.v
	cp $< $@

# Stages 2 to 4 in the router
stage_env = LEVEL=$* BUILD_DIR=$(BUILD)/$* VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) \
  SDC_FILE=constraints/$*.sdc RESULT=$(basename $@)

$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v constraints/%.sdc $(FLOW_COMMON) \
    flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/%/floorplan.tcl $(FLOW_CELL_LEF) $$($$*_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	@mkdir -p $(@D)/logs
	$(stage_env) NETLIST=$(BUILD)/$*/1_synth.v \
	$(call PNR_RUN,flow/scripts/floorplan.tcl,$(@D)/logs/2_floorplan.log)

$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb constraints/%.sdc $(FLOW_COMMON) \
    flow/scripts/pdn.tcl flow/%/pdn.tcl $$($$*_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(stage_env) DB_IN=$(BUILD)/$*/2_floorplan.odb \
	$(call PNR_RUN,flow/scripts/pdn.tcl,$(@D)/logs/3_pdn.log)

$(BUILD)/%/4_place.stamp: $(BUILD)/%/3_pdn.odb constraints/%.sdc $(FLOW_COMMON) \
    flow/scripts/place.tcl flow/scripts/scan.tcl $$($$*_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(stage_env) DB_IN=$(BUILD)/$*/3_pdn.odb \
	$(call PNR_RUN,flow/scripts/place.tcl,$(@D)/logs/4_place.log)
	@cat $(@D)/reports/place_summary.txt

$(BUILD)/%/place.def: $(BUILD)/%/4_place.odb
	cp $(basename $<).def $@

# Stages 5 to 7 in the router: clock trees, routing and the ECO round
$(BUILD)/%/5_cts.stamp: $(BUILD)/%/4_place.odb constraints/%.sdc $(FLOW_COMMON) flow/scripts/cts.tcl \
    flow/scripts/clock_report.tcl flow/%/clock.tcl $$(wildcard flow/$$*/report.tcl) $$($$*_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.stamp
	$(stage_env) DB_IN=$(BUILD)/$*/4_place.odb \
	$(call PNR_RUN,flow/scripts/cts.tcl,$(@D)/logs/5_cts.log)
	@cat $(@D)/reports/cts_summary.txt

$(BUILD)/%/6_route.stamp: $(BUILD)/%/5_cts.odb constraints/%.sdc $(FLOW_COMMON) flow/scripts/route.tcl \
    flow/scripts/clock_report.tcl $$(wildcard flow/$$*/report.tcl) $$($$*_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/6_route.odb: $(BUILD)/%/6_route.stamp
	$(stage_env) DB_IN=$(BUILD)/$*/5_cts.odb \
	$(call PNR_RUN,flow/scripts/route.tcl,$(@D)/logs/6_route.log)
	@cat $(@D)/reports/grt_summary.txt $(@D)/reports/route_checks.txt

$(BUILD)/%/7_eco.stamp: $(BUILD)/%/6_route.odb constraints/%.sdc $(FLOW_COMMON) flow/scripts/eco.tcl \
    flow/scripts/clock_report.tcl $(VIEWS)/npc_abutments.tcl $$($$*_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_eco.stamp
	$(stage_env) DB_IN=$(BUILD)/$*/6_route.odb \
	$(call PNR_RUN,flow/scripts/eco.tcl,$(@D)/logs/7_eco.log)
	@grep '^eco:' $(@D)/logs/7_eco.log
	@cat $(@D)/reports/eco_checks.txt

# Phase trim of the top
# The routed top after its ECO round is timed flat with the partition at the
# slow corner (phase_trim.tcl), with every trim bank of the clock stage
# whole. The trim stage then takes the chosen bank inverters off their node
# nets without touching a wire (trim.tcl), and the top's final views come
# from its database.
TRIM_DIR := $(BUILD)/cadc_top/trim
cadc_part_LAST := $(BUILD)/cadc_part/7_eco.odb
cadc_top_LAST  := $(BUILD)/cadc_top/8_trim.odb

$(TRIM_DIR)/eco.v: $(BUILD)/cadc_top/7_eco.odb flow/scripts/final.tcl flow/scripts/clock_report.tcl
	@mkdir -p $(@D)/logs
	LEVEL=cadc_top BUILD_DIR=$(TRIM_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) SDC_FILE=constraints/cadc_top.sdc \
	DB_IN=$< RESULT=$(TRIM_DIR)/eco $(call PNR_RUN,flow/scripts/final.tcl,$(@D)/logs/eco_views.log)

$(BUILD)/cadc_top/phase_trim.txt: $(TRIM_DIR)/eco.v flow/scripts/phase_trim.tcl \
    $(PART_DIR)/final.v $(PART_DIR)/final.ss_100C_1v60.spef
	LEVEL=cadc_top BUILD_DIR=$(TRIM_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) SDC_FILE=constraints/cadc_top.sdc \
	TRIM_PART_NETLIST=$(PART_DIR)/final.v TRIM_PART_SPEF=$(PART_DIR)/final.ss_100C_1v60.spef \
	TRIM_TOP_NETLIST=$(TRIM_DIR)/eco.v TRIM_TOP_SPEF=$(TRIM_DIR)/eco.ss_100C_1v60.spef TRIM_RESULT=$@ \
	$(call PNR_RUN,flow/scripts/phase_trim.tcl,$(TRIM_DIR)/logs/phase_trim.log)
	@grep '^phase trim:' $(TRIM_DIR)/logs/phase_trim.log

$(BUILD)/cadc_top/8_trim.odb: $(BUILD)/cadc_top/7_eco.odb $(BUILD)/cadc_top/phase_trim.txt flow/cadc_top/trim.tcl
	LEVEL=cadc_top BUILD_DIR=$(BUILD)/cadc_top VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) SDC_FILE=constraints/cadc_top.sdc \
	DB_IN=$< TRIM_DEF=$(basename $<).def PHASE_TRIM=$(BUILD)/cadc_top/phase_trim.txt RESULT=$(basename $@) \
	$(call PNR_RUN,flow/cadc_top/trim.tcl,$(@D)/logs/8_trim.log)
	@grep '^phase trim:' $(@D)/logs/8_trim.log

# Final views: database, DEF, netlist, SDC and parasitics of each corner
$(BUILD)/%/final.odb: $$($$*_LAST) flow/scripts/final.tcl flow/scripts/clock_report.tcl $(FLOW_COMMON) \
    $$(wildcard flow/$$*/report.tcl)
	$(stage_env) DB_IN=$< \
	$(call PNR_RUN,flow/scripts/final.tcl,$(@D)/logs/final.log)
	@cat $(@D)/reports/final_summary.txt
	@cat $(@D)/reports/final_spares.txt

$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb
	@test -s $@

# GDS
# The cells, the SRAMs and the partition come from their own GDS. The PLL
# has none and stays an empty cell.
cadc_part_GDS_LEFS :=
cadc_part_GDS      :=
cadc_part_BLACK    :=
cadc_top_GDS_LEFS  := $(VIEWS)/$(SRAM).lef views/pll/$(PLL).lef $(PART_DIR)/cadc_part.lef
cadc_top_GDS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(PART_DIR)/final.gds
cadc_top_BLACK     := $(PLL)

# The stream goes to a temporary file that is renamed when complete, so a
# reader never sees a GDS that is still being written or one older than the
# DEF beside it.
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/scripts/gds.py $$($$*_GDS_LEFS) $$($$*_GDS)
	rm -f $@ $(@D)/final.part.gds
	klayout -zz -r flow/scripts/gds.py -rd def=$< -rd out=$(@D)/final.part.gds -rd top=$(call level_design,$*) \
	  -rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $($*_GDS_LEFS))" \
	  -rd gds="$(KIT_DIR)/gds/sky130_fd_sc_hd.gds $($*_GDS)" \
	  -rd black_boxes="$($*_BLACK)" > $(@D)/logs/gds.log 2>&1 || { rm -f $(@D)/final.part.gds; tail -20 $(@D)/logs/gds.log; exit 1; }
	mv $(@D)/final.part.gds $@
	@tail -1 $(@D)/logs/gds.log

# Layout pictures
$(BUILD)/%/place.png: $(BUILD)/%/place.def flow/scripts/image.tcl $$($$*_VIEWS)
	LEVEL=$* VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/scripts/image.tcl > $(BUILD)/$*/logs/place_image.log 2>&1

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/scripts/image.tcl $$($$*_VIEWS)
	LEVEL=$(call level_design,$*) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/scripts/image.tcl > $(BUILD)/$*/logs/final_image.log 2>&1

# Partition abstract
# The views come from the routed partition with its extracted parasitics.
# Each corner's timing view comes from a session that loads that corner
# alone and an SDC without driving cells, so no arc counts the clock driver.
$(PART_DIR)/abstract.stamp: $(PART_DIR)/final.odb constraints/cadc_part.sdc \
    flow/scripts/common.tcl flow/cadc_part/settings.tcl flow/scripts/abstract.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(PART_DIR)/cadc_part.lef: $(PART_DIR)/abstract.stamp flow/check_pin_antennas.py
	LEVEL=cadc_part BUILD_DIR=$(PART_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) \
	SDC_FILE=constraints/cadc_part.sdc DB_IN=$(PART_DIR)/final.odb ABSTRACT=lef RESULT=$(basename $@) \
	$(call PNR_RUN,flow/scripts/abstract.tcl,$(PART_DIR)/logs/abstract_lef.log)
	$(call check_pin_antennas,$@,$(PART_DIR)/reports/pin_antennas.txt)

# Antenna figures of each input pin of an abstract before any wire of the
# level above, held to half of each limit: $(call check_pin_antennas,LEF,REPORT)
check_pin_antennas = mkdir -p $(dir $(2)) && $(PYTHON_EXE) flow/check_pin_antennas.py $(1) $(TECH_LEF) > $(2) \
  || { grep -E '^FAIL|FAIL$$|limit' $(2); exit 1; }; tail -1 $(2)

$(PART_DIR)/cadc_part_%.lib: $(PART_DIR)/abstract.stamp
	LEVEL=cadc_part BUILD_DIR=$(PART_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) \
	SDC_FILE=constraints/cadc_part.sdc DB_IN=$(PART_DIR)/final.odb ABSTRACT=lib ONLY_CORNER=$* SDC_NO_DRIVING_CELL=1 \
	PARASITICS=$(PART_DIR)/final RESULT=$(basename $@) \
	$(call PNR_RUN,flow/scripts/abstract.tcl,$(PART_DIR)/logs/abstract_$*.log)

# Hand-off views of both levels
# Each level hands over its merged GDS, LEF abstract, a timing view and SPEF
# for each corner, final netlist and an SDC for each mode with the mode
# written out. The top's abstract comes from its routed layout as the
# partition's does, and flat timing of the handed-over netlists and SPEF
# goes beside them.
HANDOFF        := $(BUILD)/handoff
HANDOFF_LEVELS := cadc_part cadc_top cadc_top_eco
HANDOFF_MODES  := func shift capture
HANDOFF_TIMING := $(HANDOFF)/timing
TOP_DIR        := $(BUILD)/cadc_top

handoff_views = $(foreach kind,gds lef v,$(HANDOFF)/$(1)/$(2).$(kind)) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib $(HANDOFF)/$(1)/$(2).$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2).$(mode).sdc)
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level),$(call level_design,$(level))))
HANDOFF_RUNS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(mode).$(corner)))
HANDOFF_REPORTS := $(foreach run,$(HANDOFF_RUNS),$(foreach kind,txt setup.rpt hold.rpt,$(HANDOFF_TIMING)/$(run).$(kind))) \
  $(HANDOFF_TIMING)/summary.txt

.PHONY: port-budgets pll-measured handoff-excerpt

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) flow/scripts/handoff_check.py
	$(PYTHON_EXE) flow/scripts/handoff_check.py $(HANDOFF) --prune \
	  --levels $(foreach level,$(HANDOFF_LEVELS),$(level):$(call level_design,$(level))) \
	  --corners $(CORNERS) --modes $(HANDOFF_MODES) --extra $(patsubst $(HANDOFF)/%,%,$(HANDOFF_REPORTS))

# Layout files that the final stage writes beside its database
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(BUILD)/$(level)/final.$(corner).spef)): $$(@D)/final.odb
	@test -s $@

# Top abstract, as the partition's, for release 1.8's top and for its ECO
define top_abstract
$(1)/abstract.stamp: $(1)/final.odb constraints/cadc_top.sdc \
    flow/scripts/common.tcl flow/cadc_top/settings.tcl flow/scripts/abstract.tcl $$(cadc_top_VIEWS) FORCE
	$$(call stamp,$$(TOOL_VERSIONS))

$(1)/cadc_top.lef: $(1)/abstract.stamp
	LEVEL=cadc_top BUILD_DIR=$(1) VIEWS_DIR=$$(VIEWS) PART_DIR=$$(PART_DIR) \
	SDC_FILE=constraints/cadc_top.sdc DB_IN=$(1)/final.odb ABSTRACT=lef RESULT=$$(basename $$@) \
	$$(call PNR_RUN,flow/scripts/abstract.tcl,$(1)/logs/abstract_lef.log)

$(1)/cadc_top_%.lib: $(1)/abstract.stamp $(1)/final.%.spef
	LEVEL=cadc_top BUILD_DIR=$(1) VIEWS_DIR=$$(VIEWS) PART_DIR=$$(PART_DIR) \
	SDC_FILE=constraints/cadc_top.sdc DB_IN=$(1)/final.odb ABSTRACT=lib ONLY_CORNER=$$* SDC_NO_DRIVING_CELL=1 \
	PARASITICS=$(1)/final RESULT=$$(basename $$@) \
	$$(call PNR_RUN,flow/scripts/abstract.tcl,$(1)/logs/abstract_$$*.log)
endef
$(eval $(call top_abstract,$(TOP_DIR)))

# SDC of each mode
# The SDC is read once the tree and every corner's parasitics are loaded,
# so its port budgets name the register nearest the extracted mean arrival.
$(BUILD)/%/handoff/sdc.stamp: $(BUILD)/%/final.odb $$(foreach corner,$$(CORNERS),$(BUILD)/$$*/final.$$(corner).spef) \
    constraints/$$(call level_design,$$*).sdc flow/scripts/common.tcl flow/$$(call level_design,$$*)/settings.tcl \
    flow/scripts/handoff_sdc.tcl $$($$*_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(HANDOFF)/%.sdc: $(BUILD)/$$(*D)/handoff/sdc.stamp
	@mkdir -p $(@D) $(BUILD)/$(*D)/handoff/logs
	LEVEL=$(call level_design,$(*D)) BUILD_DIR=$(BUILD)/$(*D) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) \
	SDC_FILE=constraints/$(call level_design,$(*D)).sdc \
	DB_IN=$(BUILD)/$(*D)/final.odb PARASITICS=$(BUILD)/$(*D)/final HANDOFF_MODE=$(subst .,,$(suffix $*)) RESULT=$@ \
	$(call PNR_RUN,flow/scripts/handoff_sdc.tcl,$(BUILD)/$(*D)/handoff/logs/sdc$(suffix $*).log)

# Copies of the flow's views
$(HANDOFF)/%.gds: $(BUILD)/$$(*D)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.v: $(BUILD)/$$(*D)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.spef: $(BUILD)/$$(*D)/final$$(suffix $$*).spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.lef: $(BUILD)/%.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.lib: $(BUILD)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Flat timing of the handed-over netlists and SPEF in every mode and corner,
# one session each. A run that misses timing keeps its reports, and the
# summary fails it.
HANDOFF_WORK := $(TOP_DIR)/handoff
PORT_MODE    := func
PORT_CORNER  := ss_100C_1v60

flat_inputs = $(HANDOFF)/cadc_part/cadc_part.v $(HANDOFF)/cadc_top/cadc_top.v \
  $(HANDOFF)/cadc_part/cadc_part.$(1).spef $(HANDOFF)/cadc_top/cadc_top.$(1).spef \
  $(KIT_DIR)/lib/sky130_fd_sc_hd__$(1).lib views/pll/$(PLL)_$(1).lib $(SRAM_LIB) \
  constraints/cadc_top.sdc checks/flat_load.tcl
flat_env = PART_NETLIST=$(HANDOFF)/cadc_part/cadc_part.v TOP_NETLIST=$(HANDOFF)/cadc_top/cadc_top.v \
  PART_SPEF=$(HANDOFF)/cadc_part/cadc_part.$(2).spef TOP_SPEF=$(HANDOFF)/cadc_top/cadc_top.$(2).spef \
  CLOCK_TREE_BUILT=1 CHECK_MODE=$(1) CHECK_CORNER=$(2) VIEWS_DIR=$(VIEWS)
run_mode   = $(word 1,$(subst ., ,$(1)))
run_corner = $(word 2,$(subst ., ,$(1)))

$(HANDOFF_WORK)/%.timing.stamp: $$(call flat_inputs,$$(call run_corner,$$*)) flow/scripts/handoff_timing.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $*)

$(HANDOFF_TIMING)/%.txt: $(HANDOFF_WORK)/%.timing.stamp
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	rm -f $(HANDOFF_TIMING)/$*.txt $(HANDOFF_TIMING)/$*.setup.rpt $(HANDOFF_TIMING)/$*.hold.rpt
	$(call flat_env,$(call run_mode,$*),$(call run_corner,$*)) CHECK_RESULT=$(HANDOFF_TIMING)/$*.txt \
	HANDOFF_RESULT=$(HANDOFF_TIMING)/$* $(call TIMING_RUN,flow/scripts/handoff_timing.tcl,$(HANDOFF_WORK)/logs/timing_$*.log) \
	  || { tail -5 $(HANDOFF_WORK)/logs/timing_$*.log; exit 1; }
	@grep -v '^PASS' $(HANDOFF_TIMING)/$*.txt | tail -n +2

# The reports come with the result lines. A grouped rule for all three
# would run again on every call, whatever the stamp says.
$(HANDOFF_TIMING)/%.setup.rpt: | $(HANDOFF_TIMING)/%.txt
	@test -s $@

$(HANDOFF_TIMING)/%.hold.rpt: | $(HANDOFF_TIMING)/%.txt
	@test -s $@

$(HANDOFF_TIMING)/summary.txt: $(filter-out %/summary.txt,$(HANDOFF_REPORTS)) flow/scripts/handoff_timing.py
	$(PYTHON_EXE) flow/scripts/handoff_timing.py $(HANDOFF_TIMING) --modes $(HANDOFF_MODES) --corners $(CORNERS) \
	  > $@ || { cat $@; exit 1; }
	@cat $@

# Worst setup and hold path of each mode and corner, for a run record
handoff-excerpt: $(filter-out %/summary.txt,$(HANDOFF_REPORTS))
	@$(PYTHON_EXE) flow/scripts/handoff_timing.py $(HANDOFF_TIMING) --modes $(HANDOFF_MODES) --corners $(CORNERS) --excerpt

# Partition port budgets beside the slack on both sides of each pin, from
# the flat run's paths through every partition pin
$(HANDOFF_WORK)/ports.stamp: $(call flat_inputs,$(PORT_CORNER)) flow/scripts/handoff_ports.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(PORT_MODE) $(PORT_CORNER))

$(HANDOFF_WORK)/ports.json: $(HANDOFF_WORK)/ports.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	$(call flat_env,$(PORT_MODE),$(PORT_CORNER)) HANDOFF_RESULT=$@ \
	$(call TIMING_RUN,flow/scripts/handoff_ports.tcl,$(HANDOFF_WORK)/logs/ports.log) \
	  || { tail -5 $(HANDOFF_WORK)/logs/ports.log; exit 1; }

port-budgets: doc/port_budgets.inc.rst

doc/port_budgets.inc.rst: $(HANDOFF_WORK)/ports.json $(HANDOFF_TIMING)/summary.txt $(HANDOFF)/cadc_part/cadc_part.lef \
    constraints/cadc_part.sdc constraints/cadc_top.sdc flow/scripts/port_budgets.py flow/scripts/handoff_lef.py flow/scripts/rst_table.py
	$(PYTHON_EXE) flow/scripts/port_budgets.py --part-sdc constraints/cadc_part.sdc --top-sdc constraints/cadc_top.sdc \
	  --lef $(HANDOFF)/cadc_part/cadc_part.lef --ports $< --mode $(PORT_MODE) --corner $(PORT_CORNER) \
	  --target "make port-budgets" --out $@

# PLL figures from the routed top: output loads and slews at each corner,
# its nearest neighbours and its analog supply straps
$(HANDOFF_WORK)/pll.stamp: $(TOP_DIR)/final.odb $(foreach corner,$(CORNERS),$(TOP_DIR)/final.$(corner).spef) \
    constraints/cadc_top.sdc flow/scripts/common.tcl flow/cadc_top/settings.tcl flow/scripts/handoff_pll.tcl \
    $(cadc_top_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(HANDOFF_WORK)/pll_%.json: $(HANDOFF_WORK)/pll.stamp
	@mkdir -p $(HANDOFF_WORK)/logs
	LEVEL=cadc_top BUILD_DIR=$(TOP_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) SDC_FILE=constraints/cadc_top.sdc \
	DB_IN=$(TOP_DIR)/final.odb ONLY_CORNER=$* PARASITICS=$(TOP_DIR)/final RESULT=$@ \
	$(call PNR_RUN,flow/scripts/handoff_pll.tcl,$(HANDOFF_WORK)/logs/pll_$*.log)

pll-measured: doc/pll_measured.inc.rst

doc/pll_measured.inc.rst: $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pll_$(corner).json) $(TOP_DIR)/final.def \
    views/pll/$(PLL).lef views/pll/$(PLL)_ss_100C_1v60.lib flow/cadc_top/settings.tcl \
    flow/scripts/pll_measured.py flow/scripts/handoff_lef.py flow/scripts/rst_table.py
	$(PYTHON_EXE) flow/scripts/pll_measured.py --def $(TOP_DIR)/final.def --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
	  --pll-lef views/pll/$(PLL).lef --pll-lib views/pll/$(PLL)_ss_100C_1v60.lib --settings flow/cadc_top/settings.tcl \
	  --timing $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/pll_$(corner).json) --target "make pll-measured" --out $@

# Equivalence of each level's final netlist with its RTL
cadc_part_CLOCKS  := clk_ph0 clk_ph1 clk_ph2 clk_ph3
cadc_part_REWIRES :=
cadc_top_CLOCKS   := ref_clk scan_clk
cadc_top_REWIRES  :=
EQUIV_WALL_S      := 1800

equiv: equiv-cadc_part equiv-cadc_top

equiv-%: $(BUILD)/%/final.v FORCE
	EQUIV_LEVEL=$(call level_design,$*) EQUIV_NETLIST=$< EQUIV_STAGES=$(BUILD)/$*/stages EQUIV_SOURCES='$($*_RTL)' \
	EQUIV_LIBS='$($*_LIBS)' EQUIV_BOXES='$($*_BOXES)' EQUIV_CLOCKS='$($*_CLOCKS)' \
	EQUIV_REWIRES='$($*_REWIRES)' EQUIV_WORK=$(BUILD)/$*/equiv EQUIV_THREADS=$(FLOW_THREADS) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_RUN)

# CI: sign-off's quick groups and the mutants on both levels, the patched
# bench of the top's ECO, the flow at full size through detailed routing and
# the ECO round, the early sign-off checks and the floorplan check on each
# placed layout, the antenna check of the partition's abstract, the routing,
# trunk layer and slack check on each routed level, the equivalence of both
# final netlists with the RTL, and the top's metal-only ECO with its check
# and its equivalence with the patched RTL, in this order. Each sign-off run
# writes a folder of its own.
# The sign-off configurations read their layouts from build/, so CI runs
# with the default BUILD.
CI_OUT     := $(BUILD)/ci
CI_GROUPS  := lock,design,bench,coverage,mutants
CI_ECO_GROUPS := lock,design,bench
CI_THREADS ?= 4

ci: check-tool-names
	signoff run signoff/cadc_part.toml --only $(CI_GROUPS) -j $(CI_THREADS) --out $(CI_OUT)/cadc_part
	signoff run signoff/cadc_top.toml --only $(CI_GROUPS) -j $(CI_THREADS) --out $(CI_OUT)/cadc_top
	$(MAKE) eco-src
	signoff run signoff/cadc_top_eco.toml --only $(CI_ECO_GROUPS) -j $(CI_THREADS) --out $(CI_OUT)/cadc_top_eco
	$(MAKE) ci-flow
	signoff run signoff/cadc_part.toml --early $(BUILD)/cadc_part/place.def --out $(CI_OUT)/cadc_part_early
	signoff run signoff/cadc_top.toml --early $(BUILD)/cadc_top/place.def --out $(CI_OUT)/cadc_top_early
	$(PYTHON_EXE) flow/check_floorplan.py cadc_part $(BUILD)/cadc_part/place.def
	$(PYTHON_EXE) flow/check_floorplan.py cadc_top $(BUILD)/cadc_top/place.def
	$(PYTHON_EXE) flow/power_sources.py
	$(call check_pin_antennas,$(PART_DIR)/cadc_part.lef,$(CI_OUT)/pin_antennas.txt)
	$(PYTHON_EXE) flow/check_route.py cadc_part $(BUILD)/cadc_part/reports
	$(PYTHON_EXE) flow/check_route.py cadc_top $(BUILD)/cadc_top/reports
	$(MAKE) equiv
	$(MAKE) $(ECO_DIR)/final.odb $(ECO_DIR)/synth.v
	$(MAKE) equiv-cadc_top_eco

# The top reads the partition's views from its routed layout, so the
# partition goes through its final views before the top is placed. Each
# level ends with its ECO round and final views, which take a minute.
ci-flow:
	$(MAKE) part-place part-final part-abstract
	$(MAKE) top-place top-final

# Only tools/ names the four tools
check-tool-names:
	@if git grep -n -I -i -w --untracked -e '$(SYNTH)' -e '$(PNR)' -e '$(SIM)' -e '$(EQUIV)' -- . ':!tools' ':!build'; then \
	  echo "tool names outside tools/"; exit 1; fi
	@echo "tool names: only in tools/"

# The sign-off configuration lists the top's feed points, which the top's
# power grid stage writes
check-power-sources: $(BUILD)/cadc_top/3_pdn.odb
	$(PYTHON_EXE) flow/power_sources.py

# Full sign-off of both levels and of the top's ECO
# Every check runs even after one fails, and the target fails if any did.
# SIGNOFF_FLAGS passes options such as --release --record.
signoff: all eco
	status=0; \
	$(MAKE) check-power-sources || status=1; \
	signoff run signoff/cadc_part.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cadc_top.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/cadc_top_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-eco || status=1; \
	exit $$status

# Release 1.9: the SET_BUSY change as a metal-only ECO on the routed top
# The released RTL, bench and model stay as they are. The patches in eco/
# are applied to copies of them under the build folder, which the ECO's
# synthesis, equivalence and bench read.
ECO_SRC       := $(BUILD)/eco_src
ECO_RTL_PATCH := eco/set_busy.patch
ECO_TB_PATCH  := eco/set_busy_tb.patch

# $(call eco_copy,FOLDERS,PATCH)
define eco_copy
	rm -rf $(addprefix $(ECO_SRC)/,$(1))
	cp -r $(1) $(ECO_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(2)
	touch $@
endef

$(ECO_SRC)/rtl.stamp: $(ECO_RTL_PATCH) $(wildcard rtl/*.sv) FORCE
	$(call stamp,)

$(ECO_SRC)/rtl.done: $(ECO_SRC)/rtl.stamp
	$(call eco_copy,rtl,$(ECO_RTL_PATCH))

$(ECO_SRC)/bench.stamp: $(ECO_TB_PATCH) $(wildcard tb/* model/*) FORCE
	$(call stamp,)

$(ECO_SRC)/bench.done: $(ECO_SRC)/bench.stamp
	$(call eco_copy,tb model,$(ECO_TB_PATCH))

eco-src: $(ECO_SRC)/rtl.done $(ECO_SRC)/bench.done

# The patched RTL is synthesized as the top is, and equivalence holds the
# ECO's netlist to that synthesis.
ECO_DIR := $(BUILD)/cadc_top_eco

cadc_top_eco_RTL    := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(cadc_top_RTL))
cadc_top_eco_KEEP   := $(cadc_top_KEEP)
cadc_top_eco_BOXES  := $(cadc_top_BOXES)
cadc_top_eco_LIBS   := $(cadc_top_LIBS)
cadc_top_eco_VIEWS  := $(cadc_top_VIEWS)
cadc_top_eco_CLOCKS := $(cadc_top_CLOCKS)
cadc_top_eco_GDS_LEFS := $(cadc_top_GDS_LEFS)
cadc_top_eco_GDS      := $(cadc_top_GDS)
cadc_top_eco_BLACK    := $(cadc_top_BLACK)

$(cadc_top_eco_RTL): $(ECO_SRC)/rtl.done
	@test -s $@

# Metal-only ECO of the routed top
# The edit list reconnects spare cells of release 1.8's top. The changed
# nets are routed alone on the ECO's layers, with every other wire held as
# it is, and their wiring replaces theirs in the top's final DEF. The ECO's
# final views then come from that DEF as the top's do.
ECO_EDITS  := eco/set_busy.eco
ECO_LAYERS := met1-met3
eco_env = LEVEL=cadc_top BUILD_DIR=$(ECO_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) SDC_FILE=constraints/cadc_top.sdc

$(ECO_DIR)/9_eco.stamp: $(TOP_DIR)/final.def $(ECO_EDITS) flow/scripts/eco_route.tcl flow/scripts/eco_edits.tcl \
    flow/scripts/common.tcl flow/cadc_top/settings.tcl $(cadc_top_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(ECO_LAYERS))

$(ECO_DIR)/9_eco_routed.def: $(ECO_DIR)/9_eco.stamp
	@mkdir -p $(@D)/logs
	$(eco_env) ECO_DEF_IN=$(TOP_DIR)/final.def ECO_EDITS=$(ECO_EDITS) ECO_LAYERS=$(ECO_LAYERS) \
	ECO_NETS=$(ECO_DIR)/eco_nets.txt ECO_ROUTED=$@ $(call PNR_RUN,flow/scripts/eco_route.tcl,$(@D)/logs/9_eco_route.log)
	@grep '^eco:' $(@D)/logs/9_eco_route.log

$(ECO_DIR)/9_eco.def: $(ECO_DIR)/9_eco_routed.def flow/scripts/eco_splice.py flow/scripts/def_nets.py
	$(PYTHON_EXE) flow/scripts/eco_splice.py --base $(TOP_DIR)/final.def --routed $< --nets $(ECO_DIR)/eco_nets.txt --out $@

$(ECO_DIR)/9_eco.odb: $(ECO_DIR)/9_eco.def flow/scripts/eco_db.tcl flow/scripts/eco_edits.tcl flow/scripts/common.tcl
	$(eco_env) ECO_DEF_IN=$< RESULT=$(basename $@) $(call PNR_RUN,flow/scripts/eco_db.tcl,$(@D)/logs/9_eco_db.log)
	@grep 'ANT-000' $(@D)/logs/9_eco_db.log

# The final stage's DEF is held to the routed top's: only the changed nets
# may differ, and only on the ECO's layers.
$(ECO_DIR)/final.odb: $(ECO_DIR)/9_eco.odb flow/scripts/final.tcl flow/scripts/clock_report.tcl flow/scripts/common.tcl \
    flow/scripts/spares.tcl flow/scripts/eco_edits.tcl flow/cadc_top/settings.tcl flow/check_eco.py flow/scripts/def_nets.py \
    $(TOOL_HOOKS) $(wildcard flow/cadc_top/hooks/*.tcl flow/cadc_top/report.tcl)
	$(eco_env) DB_IN=$< ECO_EDITS=$(ECO_EDITS) RESULT=$(basename $@) $(call PNR_RUN,flow/scripts/final.tcl,$(@D)/logs/final.log)
	@cat $(@D)/reports/final_summary.txt $(@D)/reports/final_spares.txt
	@if grep -q VIOLATED $(@D)/reports/final_electrical.rpt; then cat $(@D)/reports/final_electrical.rpt; exit 1; fi
	$(PYTHON_EXE) flow/check_eco.py --base $(TOP_DIR)/final.def --eco $(ECO_DIR)/final.def --nets $(ECO_DIR)/eco_nets.txt \
	  --layers $(ECO_LAYERS) --tech-lef $(TECH_LEF) > $(ECO_DIR)/reports/eco_check.txt || { cat $(ECO_DIR)/reports/eco_check.txt; exit 1; }
	@cat $(ECO_DIR)/reports/eco_check.txt

# Masks of the ECO: the top's own wiring of both GDS files, XORed layer by
# layer, may differ only on the ECO's layers, and no cell may move. A
# picture of the changed area goes beside the report.
ECO_MASKS := li1 mcon met1 via met2 via2 met3

$(ECO_DIR)/reports/eco_masks.txt: $(ECO_DIR)/final.gds $(TOP_DIR)/final.gds flow/scripts/eco_diff.py
	klayout -zz -r flow/scripts/eco_diff.py -rd base=$(TOP_DIR)/final.gds -rd eco=$< -rd top=cadc_top \
	  -rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map -rd components="cadc_part $(PLL)" \
	  -rd allowed="$(ECO_MASKS)" -rd out=$@.new -rd image=$(ECO_DIR)/eco_area.png \
	  > $(ECO_DIR)/logs/eco_masks.log 2>&1 || { cat $(ECO_DIR)/logs/eco_masks.log; exit 1; }
	mv $@.new $@
	@grep -v ': equal' $@

# Slack at the two changed registers and slew of the changed nets, in
# release 1.8's top and in the ECO's, at the slow and the fast corner
ECO_REGISTERS := u_regs.set_pending$$_DFFE_PP0P_ u_regs.reg_rdata\[1\]$$_DFFE_PP0P_

$(ECO_DIR)/reports/eco_paths.txt: $(ECO_DIR)/final.odb $(TOP_DIR)/final.odb flow/scripts/eco_paths.tcl
	for layout in $(TOP_DIR) $(ECO_DIR); do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  LEVEL=cadc_top BUILD_DIR=$(ECO_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) SDC_FILE=constraints/cadc_top.sdc \
	  DB_IN=$$layout/final.odb ONLY_CORNER=$$corner PARASITICS=$$layout/final ECO_NETS=$(ECO_DIR)/eco_nets.txt \
	  ECO_REGISTERS='$(ECO_REGISTERS)' RESULT=$(ECO_DIR)/reports/eco_paths.$$(basename $$layout).$$corner.txt \
	  $(call PNR_RUN,flow/scripts/eco_paths.tcl,$(ECO_DIR)/logs/eco_paths.$$(basename $$layout).$$corner.log); \
	done; done
	for corner in ss_100C_1v60 ff_n40C_1v95; do for layout in $(TOP_DIR) $(ECO_DIR); do \
	  echo "$$(basename $$layout) $$corner"; tail -n +2 $(ECO_DIR)/reports/eco_paths.$$(basename $$layout).$$corner.txt; \
	done; done > $@
	@cat $@

$(eval $(call top_abstract,$(ECO_DIR)))

# The ECO's equivalence takes its hints from the patched RTL's synthesis.
equiv-cadc_top_eco: $(ECO_DIR)/synth.v

eco-synth: $(ECO_DIR)/synth.v
eco-final: $(ECO_DIR)/final.odb $(ECO_DIR)/final.png $(ECO_DIR)/reports/eco_paths.txt
eco-gds:   $(ECO_DIR)/final.gds $(ECO_DIR)/reports/eco_masks.txt
eco:       eco-src eco-synth eco-final eco-gds

# The project's checks on the ECO's layout, beside release 1.8's
checks-eco:
	$(MAKE) checks CHECK_DIR=$(BUILD)/checks-eco CHECK_TOP_NETLIST=$(ECO_DIR)/final.v \
	  CHECK_TOP_SPEF='$(ECO_DIR)/final.%.spef' CHECK_TOP_DEF=$(ECO_DIR)/final.def CHECK_ECO_EDITS=$(ECO_EDITS)

clean:
	rm -rf $(BUILD)/cadc_part $(BUILD)/cadc_top $(VIEWS) $(HANDOFF) $(ECO_SRC) $(ECO_DIR)

-include checks/checks.mk
