# Project checks beyond sign-off: flat timing, phase matching and skew, scan
# shift, four-state reset and the floorplan

CHECK_DIR     := $(BUILD)/checks
CHECK_MODES   := func shift capture
CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECK_PHASE_CORNERS := ss_100C_1v60 ff_n40C_1v95
CHECK_TARGETS := check-flat check-phase check-skew check-scan check-fourstate check-floorplan

# Layout under check
# final reads each level's final netlist and the SPEF of each corner from the
# flow (% stands for the corner), signoff the netlists that sign-off exported
# and its own extraction. placed estimates both from each level's placed DEF,
# for work before routing. route takes the top as its route stage left it,
# before the ECO round and the phase trim, with the partition's final views,
# so that a trunk wire that the router moved shows in the phase sum even
# where the ECO round happens to put it back.
CHECK_LAYOUT ?= final
ifeq ($(CHECK_LAYOUT),route)
CHECK_PART_NETLIST ?= $(BUILD)/cadc_part/final.v
CHECK_TOP_NETLIST  ?= $(BUILD)/cadc_top/reports/route.v
CHECK_PART_SPEF    ?= $(BUILD)/cadc_part/final.%.spef
CHECK_TOP_SPEF     ?= $(BUILD)/cadc_top/reports/route.%.spef
CHECK_TOP_DEF      ?= $(BUILD)/cadc_top/reports/route.def
else ifeq ($(CHECK_LAYOUT),placed)
CHECK_PART_NETLIST ?= $(CHECK_DIR)/placed/cadc_part.v
CHECK_TOP_NETLIST  ?= $(CHECK_DIR)/placed/cadc_top.v
CHECK_PART_SPEF    ?= $(CHECK_DIR)/placed/cadc_part.spef
CHECK_TOP_SPEF     ?= $(CHECK_DIR)/placed/cadc_top.spef
CHECK_PART_DEF     ?= $(BUILD)/cadc_part/place.def
CHECK_TOP_DEF      ?= $(BUILD)/cadc_top/place.def
CHECK_TREE_BUILT   ?= 0
else ifeq ($(CHECK_LAYOUT),signoff)
CHECK_PART_NETLIST ?= $(BUILD)/signoff/cadc_part/layout/final.v
CHECK_TOP_NETLIST  ?= $(BUILD)/signoff/cadc_top/layout/final.v
CHECK_PART_SPEF    ?= $(BUILD)/signoff/cadc_part/parasitics/%.spef
CHECK_TOP_SPEF     ?= $(BUILD)/signoff/cadc_top/parasitics/%.spef
else
CHECK_PART_NETLIST ?= $(BUILD)/cadc_part/final.v
CHECK_TOP_NETLIST  ?= $(BUILD)/cadc_top/final.v
CHECK_PART_SPEF    ?= $(BUILD)/cadc_part/final.%.spef
CHECK_TOP_SPEF     ?= $(BUILD)/cadc_top/final.%.spef
endif
CHECK_PART_DEF     ?= $(BUILD)/cadc_part/final.def
CHECK_TOP_DEF      ?= $(BUILD)/cadc_top/final.def
CHECK_TREE_BUILT   ?= 1

# An ECO's edit list, whose spares the floorplan check takes as used
CHECK_ECO_EDITS    ?=

CHECK_ENV = PART_NETLIST=$(CHECK_PART_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  PART_SPEF=$(subst %,$$corner,$(CHECK_PART_SPEF)) TOP_SPEF=$(subst %,$$corner,$(CHECK_TOP_SPEF)) \
  CLOCK_TREE_BUILT=$(CHECK_TREE_BUILT) VIEWS_DIR=$(VIEWS)
CHECK_SUMMARY = tclsh checks/summary.tcl

.PHONY: checks $(CHECK_TARGETS) check-placed-estimates

# Parasitic estimates of a placed level
CHECK_PLACED_LEFS := $(VIEWS)/$(SRAM).lef views/pll/$(PLL).lef $(PART_DIR)/cadc_part.lef
CHECK_PLACED_LIBS := $(SRAM_LIB) views/pll/$(PLL)_ss_100C_1v60.lib $(PART_DIR)/cadc_part_ss_100C_1v60.lib

$(CHECK_DIR)/placed/%.spef $(CHECK_DIR)/placed/%.v &: $(BUILD)/%/place.def checks/estimate_rc.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_SPEF=$(CHECK_DIR)/placed/$*.spef CHECK_NETLIST=$(CHECK_DIR)/placed/$*.v \
	CHECK_LEFS='$(if $(filter cadc_top,$*),$(CHECK_PLACED_LEFS))' \
	CHECK_LIBS='$(if $(filter cadc_top,$*),$(CHECK_PLACED_LIBS))' \
	$(call TIMING_RUN,checks/estimate_rc.tcl,$(CHECK_DIR)/placed/$*.log) || { tail -5 $(CHECK_DIR)/placed/$*.log; exit 1; }

check-placed-estimates: $(filter $(CHECK_DIR)/placed/%,$(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) \
  $(CHECK_PART_SPEF) $(CHECK_TOP_SPEF))

# Flat timing in every mode and corner, one session each
check-flat: check-placed-estimates
	@mkdir -p $(CHECK_DIR)/flat
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  echo "flat timing: $$mode $$corner"; \
	  rm -f $(CHECK_DIR)/flat/$$mode.$$corner.txt; \
	  $(CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_RESULT=$(CHECK_DIR)/flat/$$mode.$$corner.txt \
	  $(call TIMING_RUN,checks/flat_timing.tcl,$(CHECK_DIR)/flat/$$mode.$$corner.log) || true; \
	  grep -v '^\(PASS\|FAIL\)' $(CHECK_DIR)/flat/$$mode.$$corner.txt 2>/dev/null || true; \
	done; done
	@$(CHECK_SUMMARY) $@ $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(mode).$(corner) $(CHECK_DIR)/flat/$(mode).$(corner).txt)) | tee $(CHECK_DIR)/$@.txt

# Phase matching and skew at the slow and fast corners
check-phase check-skew: check-placed-estimates
	@mkdir -p $(CHECK_DIR)/$@
	@for corner in $(CHECK_PHASE_CORNERS); do \
	  rm -f $(CHECK_DIR)/$@/$$corner.txt; \
	  $(CHECK_ENV) CHECK_MODE=func CHECK_CORNER=$$corner CHECK_RESULT=$(CHECK_DIR)/$@/$$corner.txt \
	  $(call TIMING_RUN,checks/$(if $(filter check-phase,$@),phase_match,phase_skew).tcl,$(CHECK_DIR)/$@/$$corner.log) || true; \
	  cat $(CHECK_DIR)/$@/$$corner.txt 2>/dev/null | grep -v '^\(PASS\|FAIL\)' || true; \
	done
	@$(CHECK_SUMMARY) $@ $(foreach corner,$(CHECK_PHASE_CORNERS),$(corner) $(CHECK_DIR)/$@/$(corner).txt) \
	  | tee $(CHECK_DIR)/$@.txt

# Simulation sources
CHECK_CELL_MODELS := +define+FUNCTIONAL +define+UNIT_DELAY=\#0 \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v \
  views/pll/$(PLL).sv
CHECK_NETLISTS := $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)

# Scan shift through every chain of the netlists
# The chain trace gives each chain's latency in scan clock cycles as
# plusargs, and the testbench checks the data at scan_out with it.
check-scan: check-placed-estimates
	@mkdir -p $(CHECK_DIR)/scan
	@rm -f $(CHECK_DIR)/scan/trace.txt $(CHECK_DIR)/scan/chains.txt $(CHECK_DIR)/scan/sim.log
	@$(CHECK_ENV) CHECK_MODE=shift CHECK_CORNER=ss_100C_1v60 CHECK_RESULT=$(CHECK_DIR)/scan/trace.txt \
	  SCAN_CHAIN_FILE=$(CHECK_DIR)/scan/chains.txt \
	  $(call TIMING_RUN,checks/scan_chains.tcl,$(CHECK_DIR)/scan/trace.log) || true
	@cat $(CHECK_DIR)/scan/trace.txt 2>/dev/null | grep -v '^\(PASS\|FAIL\)' || true
	@if grep -q '^PASS' $(CHECK_DIR)/scan/trace.txt 2>/dev/null; then \
	  printf '%s\n' +incdir+tb $(CHECK_CELL_MODELS) $(CHECK_NETLISTS) tb/scan_shift_tb.sv > $(CHECK_DIR)/scan/files.f; \
	  cat $(CHECK_DIR)/scan/chains.txt >> $(CHECK_DIR)/scan/files.f; \
	  $(call SIM_RUN,scan_shift_tb,$(CHECK_DIR)/scan/files.f,,$(CHECK_DIR)/scan/sim.log) \
	    || echo "FAIL simulator exit $$?" >> $(CHECK_DIR)/scan/sim.log; \
	  sed -n '/^chain  latency/,$$p' $(CHECK_DIR)/scan/sim.log | $(SIM_FILTER) || true; \
	fi
	@$(CHECK_SUMMARY) $@ trace $(CHECK_DIR)/scan/trace.txt shift $(CHECK_DIR)/scan/sim.log | tee $(CHECK_DIR)/$@.txt

# Four-state reset check on the RTL and on the netlists
CHECK_FOUR_STATE_BENCH := tb/cadc_four_state.sv

check-fourstate: check-placed-estimates
	@mkdir -p $(CHECK_DIR)/fourstate
	@rm -f $(CHECK_DIR)/fourstate/*.log
	@printf '%s\n' +incdir+tb $(CHECK_CELL_MODELS) $(call rtl_files,cadc_top) $(CHECK_FOUR_STATE_BENCH) \
	  > $(CHECK_DIR)/fourstate/rtl.f
	@printf '%s\n' +incdir+tb $(CHECK_CELL_MODELS) $(CHECK_NETLISTS) $(CHECK_FOUR_STATE_BENCH) \
	  > $(CHECK_DIR)/fourstate/netlist.f
	@for view in rtl netlist; do \
	  echo "four-state: $$view"; \
	  $(call SIM_RUN,cadc_four_state,$(CHECK_DIR)/fourstate/$$view.f,,$(CHECK_DIR)/fourstate/$$view.log) \
	    || echo "FAIL simulator exit $$?" >> $(CHECK_DIR)/fourstate/$$view.log; \
	  grep -E '^(ERROR|BENCH)' $(CHECK_DIR)/fourstate/$$view.log | head -5 || true; \
	done
	@$(CHECK_SUMMARY) $@ rtl $(CHECK_DIR)/fourstate/rtl.log netlist $(CHECK_DIR)/fourstate/netlist.log \
	  | tee $(CHECK_DIR)/$@.txt

# Floorplan and scan targets on the final layouts
check-floorplan:
	@mkdir -p $(CHECK_DIR)/floorplan
	@for level in cadc_part cadc_top; do \
	  def=$(CHECK_PART_DEF); [ $$level = cadc_top ] && def=$(CHECK_TOP_DEF); \
	  eco=; [ $$level = cadc_top ] && [ -n "$(CHECK_ECO_EDITS)" ] && eco="--eco $(CHECK_ECO_EDITS)"; \
	  { $(PYTHON_EXE) flow/check_floorplan.py $$level $$def $$eco && echo PASS || echo "FAIL $$level"; } \
	    > $(CHECK_DIR)/floorplan/$$level.log 2>&1; \
	  cat $(CHECK_DIR)/floorplan/$$level.log; \
	done
	@$(CHECK_SUMMARY) $@ cadc_part $(CHECK_DIR)/floorplan/cadc_part.log cadc_top $(CHECK_DIR)/floorplan/cadc_top.log \
	  | tee $(CHECK_DIR)/$@.txt

# All checks, each run to its end
checks:
	@for target in $(CHECK_TARGETS); do rm -f $(CHECK_DIR)/$$target.txt; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || true; done
	@$(CHECK_SUMMARY) $@ $(foreach target,$(CHECK_TARGETS),$(target) $(CHECK_DIR)/$(target).txt)
