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

FLOW_COMMON := flow/scripts/common.tcl flow/$$*/settings.tcl $(TOOL_HOOKS) \
  $$(wildcard flow/$$*/hooks/*.tcl)

.PHONY: all part-synth part-floorplan part-pdn part-place part-cts part-route part-eco part-final \
  part-gds part-abstract top-synth top-floorplan top-pdn top-place top-cts top-route top-eco \
  top-final top-gds views handoff equiv ci ci-flow signoff clean FORCE
FORCE:

all: part-gds part-abstract top-gds

part-synth:     $(BUILD)/cadc_part/synth.v
part-floorplan: $(BUILD)/cadc_part/2_floorplan.odb
part-pdn:       $(BUILD)/cadc_part/3_pdn.odb
part-place:     $(BUILD)/cadc_part/place.def $(BUILD)/cadc_part/place.png
part-cts:       $(BUILD)/cadc_part/5_cts.odb
part-route:     $(BUILD)/cadc_part/6_route.odb
part-eco:       $(BUILD)/cadc_part/7_eco.odb
part-final:     $(BUILD)/cadc_part/final.odb $(BUILD)/cadc_part/final.png
part-gds:       $(BUILD)/cadc_part/final.gds
part-abstract:  $(PART_DIR)/cadc_part.lef $(PART_LIBS)
top-synth:      $(BUILD)/cadc_top/synth.v
top-floorplan:  $(BUILD)/cadc_top/2_floorplan.odb
top-pdn:        $(BUILD)/cadc_top/3_pdn.odb
top-place:      $(BUILD)/cadc_top/place.def $(BUILD)/cadc_top/place.png
top-cts:        $(BUILD)/cadc_top/5_cts.odb
top-route:      $(BUILD)/cadc_top/6_route.odb
top-eco:        $(BUILD)/cadc_top/7_eco.odb
top-final:      $(BUILD)/cadc_top/final.odb $(BUILD)/cadc_top/final.png
top-gds:        $(BUILD)/cadc_top/final.gds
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

# 1: synthesis
$(BUILD)/%/1_synth.stamp: $$($$*_RTL) constraints/%.sdc $(SYNTH_SCRIPT) $$($$*_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $($*_KEEP) $($*_BOXES) $(DONT_USE))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	DESIGN=$* SYNTH_SOURCES='$($*_RTL)' SYNTH_KEEP='$($*_KEEP)' SYNTH_BLACKBOXES='$($*_BOXES)' SYNTH_PARAMETERS='' \
	SYNTH_LIBS='$($*_LIBS)' SYNTH_SDC=constraints/$*.sdc SYNTH_SDC_DIR=/opt/signoff TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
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
    flow/scripts/clock_report.tcl $$($$*_VIEWS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_USE))

$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_eco.stamp
	$(stage_env) DB_IN=$(BUILD)/$*/6_route.odb \
	$(call PNR_RUN,flow/scripts/eco.tcl,$(@D)/logs/7_eco.log)
	@grep '^eco:' $(@D)/logs/7_eco.log
	@cat $(@D)/reports/eco_checks.txt

# Final views: database, DEF, netlist, SDC and parasitics of each corner
$(BUILD)/%/final.odb: $(BUILD)/%/7_eco.odb flow/scripts/final.tcl flow/scripts/clock_report.tcl $(FLOW_COMMON) \
    $$(wildcard flow/$$*/report.tcl)
	$(stage_env) DB_IN=$< \
	$(call PNR_RUN,flow/scripts/final.tcl,$(@D)/logs/final.log)
	@cat $(@D)/reports/final_summary.txt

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
	klayout -zz -r flow/scripts/gds.py -rd def=$< -rd out=$(@D)/final.part.gds -rd top=$* \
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
	LEVEL=$* VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/scripts/image.tcl > $(BUILD)/$*/logs/final_image.log 2>&1

# Partition abstract
# The views come from the routed partition with its extracted parasitics.
# Each corner's timing view comes from a session that loads that corner
# alone and an SDC without driving cells, so no arc counts the clock driver.
$(PART_DIR)/abstract.stamp: $(PART_DIR)/final.odb constraints/cadc_part.sdc \
    flow/scripts/common.tcl flow/cadc_part/settings.tcl flow/scripts/abstract.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(PART_DIR)/cadc_part.lef: $(PART_DIR)/abstract.stamp
	LEVEL=cadc_part BUILD_DIR=$(PART_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) \
	SDC_FILE=constraints/cadc_part.sdc DB_IN=$(PART_DIR)/final.odb ABSTRACT=lef RESULT=$(basename $@) \
	$(call PNR_RUN,flow/scripts/abstract.tcl,$(PART_DIR)/logs/abstract_lef.log)

$(PART_DIR)/cadc_part_%.lib: $(PART_DIR)/abstract.stamp
	LEVEL=cadc_part BUILD_DIR=$(PART_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) \
	SDC_FILE=constraints/cadc_part.sdc DB_IN=$(PART_DIR)/final.odb ABSTRACT=lib ONLY_CORNER=$* SDC_NO_DRIVING_CELL=1 \
	PARASITICS=$(PART_DIR)/final RESULT=$(basename $@) \
	$(call PNR_RUN,flow/scripts/abstract.tcl,$(PART_DIR)/logs/abstract_$*.log)

# Hand-off views of both levels
HANDOFF := $(BUILD)/handoff
handoff: $(BUILD)/cadc_part/final.gds $(PART_DIR)/cadc_part.lef $(PART_LIBS) $(BUILD)/cadc_top/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cadc_part $(HANDOFF)/cadc_top
	cp $(PART_DIR)/cadc_part.lef $(PART_LIBS) $(HANDOFF)/cadc_part/
	for level in cadc_part cadc_top; do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final.sdc $(HANDOFF)/$$level/$$level.sdc; \
	  for corner in $(CORNERS); do cp $(BUILD)/$$level/final.$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef; done; \
	done
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# Equivalence of each level's final netlist with its RTL
cadc_part_CLOCKS  := clk_ph0 clk_ph1 clk_ph2 clk_ph3
cadc_part_REWIRES :=
cadc_top_CLOCKS   := ref_clk scan_clk
cadc_top_REWIRES  :=
EQUIV_WALL_S      := 1800

equiv: equiv-cadc_part equiv-cadc_top

equiv-%: $(BUILD)/%/final.v FORCE
	EQUIV_LEVEL=$* EQUIV_NETLIST=$< EQUIV_STAGES=$(BUILD)/$*/stages EQUIV_SOURCES='$($*_RTL)' \
	EQUIV_LIBS='$($*_LIBS)' EQUIV_BOXES='$($*_BOXES)' EQUIV_CLOCKS='$($*_CLOCKS)' \
	EQUIV_REWIRES='$($*_REWIRES)' EQUIV_WORK=$(BUILD)/$*/equiv EQUIV_THREADS=$(FLOW_THREADS) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_RUN)

# CI: sign-off's quick groups and the mutants on both levels, the flow at
# full size through detailed routing and the ECO round, the early sign-off
# checks and the floorplan check on each placed layout, the routing and
# slack check on each routed one, and the equivalence of both final netlists
# with the RTL, in this order. Each sign-off run writes a folder of its own.
# The sign-off configurations read their layouts from build/, so CI runs
# with the default BUILD.
CI_OUT     := $(BUILD)/ci
CI_GROUPS  := lock,design,bench,coverage,mutants
CI_THREADS ?= 4

ci:
	signoff run signoff/cadc_part.toml --only $(CI_GROUPS) -j $(CI_THREADS) --out $(CI_OUT)/cadc_part
	signoff run signoff/cadc_top.toml --only $(CI_GROUPS) -j $(CI_THREADS) --out $(CI_OUT)/cadc_top
	$(MAKE) ci-flow
	signoff run signoff/cadc_part.toml --early $(BUILD)/cadc_part/place.def --out $(CI_OUT)/cadc_part_early
	signoff run signoff/cadc_top.toml --early $(BUILD)/cadc_top/place.def --out $(CI_OUT)/cadc_top_early
	$(PYTHON_EXE) flow/check_floorplan.py cadc_part $(BUILD)/cadc_part/place.def
	$(PYTHON_EXE) flow/check_floorplan.py cadc_top $(BUILD)/cadc_top/place.def
	$(PYTHON_EXE) flow/check_route.py cadc_part $(BUILD)/cadc_part/reports
	$(PYTHON_EXE) flow/check_route.py cadc_top $(BUILD)/cadc_top/reports
	$(MAKE) equiv

# The top reads the partition's views from its routed layout, so the
# partition goes through its final views before the top is placed. Each
# level ends with its ECO round and final views, which take a minute.
ci-flow:
	$(MAKE) part-place part-final part-abstract
	$(MAKE) top-place top-final

# Full sign-off of both levels
# Every check runs even after one fails, and the target fails if any did.
signoff: all
	status=0; \
	signoff run signoff/cadc_part.toml || status=1; \
	signoff run signoff/cadc_top.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/cadc_part $(BUILD)/cadc_top $(VIEWS) $(HANDOFF)

-include checks/checks.mk
