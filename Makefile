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

.PHONY: all part-synth part-floorplan part-pdn part-place part-abstract \
  top-synth top-floorplan top-pdn top-place views ci signoff clean FORCE
FORCE:

all: part-place top-place

part-synth:     $(BUILD)/cadc_part/synth.v
part-floorplan: $(BUILD)/cadc_part/2_floorplan.odb
part-pdn:       $(BUILD)/cadc_part/3_pdn.odb
part-place:     $(BUILD)/cadc_part/place.def $(BUILD)/cadc_part/place.png
part-abstract:  $(PART_DIR)/cadc_part.lef $(PART_LIBS)
top-synth:      $(BUILD)/cadc_top/synth.v
top-floorplan:  $(BUILD)/cadc_top/2_floorplan.odb
top-pdn:        $(BUILD)/cadc_top/3_pdn.odb
top-place:      $(BUILD)/cadc_top/place.def $(BUILD)/cadc_top/place.png
views:          $(SRAM_LIB) $(VIEWS)/$(SRAM).lef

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
$(VIEWS)/views.stamp: flow/scripts/sram_views.py FORCE
	$(call stamp,$(PDK_ROOT))

$(SRAM_LIB) $(VIEWS)/$(SRAM).lef &: $(VIEWS)/views.stamp
	$(PYTHON_EXE) flow/scripts/sram_views.py $(VIEWS)

# 1: synthesis
$(BUILD)/%/1_synth.stamp: $$($$*_RTL) constraints/%.sdc $(SYNTH_SCRIPT) $$($$*_LIBS) FORCE
	$(call stamp,$(TOOL_VERSIONS) $($*_KEEP) $($*_BOXES) $(DONT_USE))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	DESIGN=$* SYNTH_SOURCES='$($*_RTL)' SYNTH_KEEP='$($*_KEEP)' SYNTH_BLACKBOXES='$($*_BOXES)' SYNTH_PARAMETERS='' \
	SYNTH_LIBS='$($*_LIBS)' SYNTH_SDC=constraints/$*.sdc SYNTH_SDC_DIR=/opt/signoff TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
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
    flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/%/floorplan.tcl $$($$*_VIEWS) FORCE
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

# Layout picture
$(BUILD)/%/place.png: $(BUILD)/%/place.def flow/scripts/image.tcl $$($$*_VIEWS)
	LEVEL=$* VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/scripts/image.tcl > $(BUILD)/$*/logs/place_image.log 2>&1

# Partition abstract
# Each corner's timing view comes from a session that loads that corner
# alone and an SDC without driving cells, so no arc counts the clock driver.
$(PART_DIR)/abstract.stamp: $(PART_DIR)/4_place.odb constraints/cadc_part.sdc \
    flow/scripts/common.tcl flow/cadc_part/settings.tcl flow/scripts/abstract.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(PART_DIR)/cadc_part.lef: $(PART_DIR)/abstract.stamp
	LEVEL=cadc_part BUILD_DIR=$(PART_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) \
	SDC_FILE=constraints/cadc_part.sdc DB_IN=$(PART_DIR)/4_place.odb ABSTRACT=lef RESULT=$(basename $@) \
	$(call PNR_RUN,flow/scripts/abstract.tcl,$(PART_DIR)/logs/abstract_lef.log)

$(PART_DIR)/cadc_part_%.lib: $(PART_DIR)/abstract.stamp
	LEVEL=cadc_part BUILD_DIR=$(PART_DIR) VIEWS_DIR=$(VIEWS) PART_DIR=$(PART_DIR) \
	SDC_FILE=constraints/cadc_part.sdc DB_IN=$(PART_DIR)/4_place.odb ABSTRACT=lib ONLY_CORNER=$* SDC_NO_DRIVING_CELL=1 \
	RESULT=$(basename $@) \
	$(call PNR_RUN,flow/scripts/abstract.tcl,$(PART_DIR)/logs/abstract_$*.log)

# CI: sign-off's quick groups on both levels, the flow through placement at
# full size, the early sign-off checks and the floorplan check on each
# placed layout, in this order.
ci:
	signoff run signoff/cadc_part.toml --only lock,design,bench
	signoff run signoff/cadc_top.toml --only lock,design,bench
	$(MAKE) part-place
	$(MAKE) top-place
	signoff run signoff/cadc_part.toml --early $(BUILD)/cadc_part/place.def
	signoff run signoff/cadc_top.toml --early $(BUILD)/cadc_top/place.def
	$(PYTHON_EXE) flow/check_floorplan.py cadc_part $(BUILD)/cadc_part/place.def
	$(PYTHON_EXE) flow/check_floorplan.py cadc_top $(BUILD)/cadc_top/place.def

# Full sign-off of both levels
signoff:
	signoff run signoff/cadc_part.toml
	signoff run signoff/cadc_top.toml

clean:
	rm -rf $(BUILD)/cadc_part $(BUILD)/cadc_top $(VIEWS)
