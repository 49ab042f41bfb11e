# Checks of both levels that sign-off does not make: scan shift through every chain, the four-state
# check after reset and flat timing across the hierarchy. Each takes the latest stage that exists and
# names it, and fails when an input is missing.

include tools/checks.mk

CHECKS_BUILD ?= build/checks
CHECKS_CHANNEL_DIR ?= build/rhe_channel
CHECKS_TOP_DIR ?= build/turriff_rhe
CHECKS_PARTITION_VIEWS ?= $(or $(TOP_PARTITION_VIEWS),build/rhe_channel/views)

# Models
CHECKS_CELLS := $(CHECKS_BUILD)/cells/sg13g2_cells.v
CHECKS_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CHECKS_GATE_MODELS := $(CHECKS_CELLS) flow/scan_shift_cells.v $(CHECKS_SRAM_MODELS)

# Latest stitched partition
checks_latest = $(firstword $(foreach stage,$(2),$(if $(wildcard $(1)/$(stage).$(3)),$(stage))))
CHECKS_CHANNEL_STAGE ?= $(call checks_latest,$(CHECKS_CHANNEL_DIR),final route cts place scan_stitch,v)
CHECKS_CHANNEL_NETLIST ?= $(if $(CHECKS_CHANNEL_STAGE),$(CHECKS_CHANNEL_DIR)/$(CHECKS_CHANNEL_STAGE).v)
CHECKS_CHANNEL_DEF ?= $(if $(CHECKS_CHANNEL_STAGE),$(CHECKS_CHANNEL_DIR)/$(CHECKS_CHANNEL_STAGE).def)
CHECKS_CHANNEL_CHAINS ?= $(CHECKS_CHANNEL_DIR)/reports/scan_chains.rpt
# A final layout is timed at each corner's own parasitics, given as final.CORNER.spef.
CHECKS_CHANNEL_SPEF ?= $(if $(filter final,$(CHECKS_CHANNEL_STAGE)),$(CHECKS_CHANNEL_DIR)/final.CORNER.spef, \
  $(or $(wildcard $(CHECKS_CHANNEL_DIR)/$(CHECKS_CHANNEL_STAGE).spef), \
  $(if $(CHECKS_CHANNEL_STAGE),$(CHECKS_BUILD)/rhe_channel/$(CHECKS_CHANNEL_STAGE).estimated.spef)))

# Latest top, whose stitched netlist is written from its DEF where the flow writes none
CHECKS_TOP_STAGE ?= $(call checks_latest,$(CHECKS_TOP_DIR),final route cts detail_place,def)
CHECKS_TOP_DEF ?= $(if $(CHECKS_TOP_STAGE),$(CHECKS_TOP_DIR)/$(CHECKS_TOP_STAGE).def)
CHECKS_TOP_NETLIST ?= $(or $(wildcard $(CHECKS_TOP_DIR)/$(CHECKS_TOP_STAGE).v), \
  $(if $(CHECKS_TOP_STAGE),$(CHECKS_BUILD)/turriff_rhe/$(CHECKS_TOP_STAGE).v))
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_DIR)/scan_chains.rpt
CHECKS_TOP_SPEF ?= $(if $(filter final,$(CHECKS_TOP_STAGE)),$(CHECKS_TOP_DIR)/final.CORNER.spef, \
  $(or $(wildcard $(CHECKS_TOP_DIR)/$(CHECKS_TOP_STAGE).spef), \
  $(if $(CHECKS_TOP_STAGE),$(CHECKS_BUILD)/turriff_rhe/$(CHECKS_TOP_STAGE).estimated.spef)))

# RTL for the reset check, with RESET_XCHECK_PATCH applied to a copy when it is set
RESET_XCHECK_PATCH ?=
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Top netlist for the reset check, or a copy edited by the sed script RESET_XCHECK_TOP_EDIT, which runs
# in a folder of its own
RESET_XCHECK_TOP_EDIT ?=
RESET_XCHECK_RESETS := dfi_rst_n host_rst_n trace_rst_n
RESET_XCHECK_TOP_DIR := $(CHECKS_BUILD)/reset_xcheck/turriff_rhe$(if $(RESET_XCHECK_TOP_EDIT),.edited)
RESET_XCHECK_TOP_NETLIST := $(if $(RESET_XCHECK_TOP_EDIT),$(RESET_XCHECK_TOP_DIR)/turriff_rhe.v,$(CHECKS_TOP_NETLIST))

.PHONY: scan-shift scan-shift-channel scan-shift-top reset-xcheck reset-xcheck-rtl reset-xcheck-channel \
  reset-xcheck-top flat-timing checks-inputs bench-saturation

# Cell models from the kit's Liberty
$(CHECKS_CELLS): $(CHECKS_CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cells.log 2>&1 \
	  || { tail -20 $(@D)/cells.log; exit 1; }

# Netlist and placement parasitics of a DEF
$(CHECKS_BUILD)/turriff_rhe/%.v $(CHECKS_BUILD)/turriff_rhe/%.estimated.spef: $(CHECKS_TOP_DIR)/%.def
	@test -s $(CHECKS_PARTITION_VIEWS)/rhe_channel.lef || { echo "no partition views in $(CHECKS_PARTITION_VIEWS)"; exit 1; }
	mkdir -p $(@D)
	CHECK_DEF=$< CHECK_VERILOG=$(@D)/$*.v CHECK_SPEF=$(@D)/$*.estimated.spef CHECK_PARTITION_VIEWS=$(CHECKS_PARTITION_VIEWS) \
	  openroad -no_splash -threads $(CHECKS_THREADS) -exit flow/placed_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

$(CHECKS_BUILD)/rhe_channel/%.estimated.spef: $(CHECKS_CHANNEL_DIR)/%.def
	mkdir -p $(@D)
	CHECK_DEF=$< CHECK_SPEF=$@ openroad -no_splash -threads $(CHECKS_THREADS) -exit flow/placed_netlist.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

checks-inputs:
	@test -n "$(CHECKS_CHANNEL_NETLIST)" -a -s "$(CHECKS_CHANNEL_NETLIST)" \
	  || { echo "no stitched rhe_channel netlist (scan_stitch.v or later) in $(CHECKS_CHANNEL_DIR)"; exit 1; }
	@test -n "$(CHECKS_TOP_STAGE)" || { echo "no placed turriff_rhe DEF in $(CHECKS_TOP_DIR)"; exit 1; }
	@echo "checks on rhe_channel $(CHECKS_CHANNEL_NETLIST), turriff_rhe $(CHECKS_TOP_DEF)"

# Scan shift
scan-shift: scan-shift-channel scan-shift-top

scan-shift-channel: checks-inputs $(CHECKS_CELLS)
	python3 flow/scan_shift.py --level channel --chains $(CHECKS_CHANNEL_CHAINS) --netlist $(CHECKS_CHANNEL_NETLIST) \
	  $(addprefix --cells ,$(CHECKS_GATE_MODELS)) --testbench flow/scan_shift_tb.sv --out $(CHECKS_BUILD)/scan_shift/rhe_channel
	$(call checks_simulate,$(CHECKS_BUILD)/scan_shift/rhe_channel,scan_shift_tb,scan shift)

scan-shift-top: checks-inputs $(CHECKS_CELLS) $(CHECKS_TOP_NETLIST)
	python3 flow/scan_shift.py --level top --chains $(CHECKS_TOP_CHAINS) --partition-chains $(CHECKS_CHANNEL_CHAINS) \
	  --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_CHANNEL_NETLIST) $(addprefix --cells ,$(CHECKS_GATE_MODELS)) \
	  --testbench flow/scan_shift_tb.sv --out $(CHECKS_BUILD)/scan_shift/turriff_rhe > /dev/null
	$(call checks_simulate,$(CHECKS_BUILD)/scan_shift/turriff_rhe,scan_shift_tb,scan shift)

# Four-state reset check: the top's RTL, the partition's netlist, then the top's netlist with the
# partition's netlist in each of its four instances
reset-xcheck: reset-xcheck-rtl reset-xcheck-channel reset-xcheck-top

reset-xcheck-rtl:
	rm -rf $(CHECKS_BUILD)/reset_xcheck/rtl
	mkdir -p $(CHECKS_BUILD)/reset_xcheck/rtl/source
	cp --parents $(CHECKS_RTL) $(CHECKS_BUILD)/reset_xcheck/rtl/source
	$(if $(RESET_XCHECK_PATCH),patch -d $(CHECKS_BUILD)/reset_xcheck/rtl/source -p1 < $(RESET_XCHECK_PATCH))
	printf '%s\n' +define+FUNCTIONAL $(abspath $(CHECKS_SRAM_MODELS) tb/cells/sg13g2_mux2_2.v tb/cells/sg13g2_slgcp_1.v) \
	  $(abspath $(addprefix $(CHECKS_BUILD)/reset_xcheck/rtl/source/,$(CHECKS_RTL)) flow/reset_xcheck_tb.sv) \
	  > $(CHECKS_BUILD)/reset_xcheck/rtl/files.f
	$(call checks_simulate,$(CHECKS_BUILD)/reset_xcheck/rtl,reset_xcheck_tb,reset xcheck)

reset-xcheck-channel: checks-inputs $(CHECKS_CELLS)
	mkdir -p $(CHECKS_BUILD)/reset_xcheck/rhe_channel
	printf '%s\n' +define+FUNCTIONAL +define+RESET_XCHECK_PARTITION \
	  $(abspath $(CHECKS_GATE_MODELS) $(CHECKS_CHANNEL_NETLIST) flow/reset_xcheck_tb.sv) \
	  > $(CHECKS_BUILD)/reset_xcheck/rhe_channel/files.f
	$(call checks_simulate,$(CHECKS_BUILD)/reset_xcheck/rhe_channel,reset_xcheck_tb,reset xcheck)

# A top netlist written from a DEF is made here, a netlist of the layout flow is only read.
reset-xcheck-top: checks-inputs $(CHECKS_CELLS) $(filter $(CHECKS_BUILD)/%,$(CHECKS_TOP_NETLIST))
	@test -s "$(CHECKS_TOP_NETLIST)" || { echo "no turriff_rhe netlist for stage $(CHECKS_TOP_STAGE)"; exit 1; }
	rm -rf $(RESET_XCHECK_TOP_DIR)
	mkdir -p $(RESET_XCHECK_TOP_DIR)
ifneq ($(RESET_XCHECK_TOP_EDIT),)
	sed -f $(RESET_XCHECK_TOP_EDIT) $(CHECKS_TOP_NETLIST) > $(RESET_XCHECK_TOP_NETLIST)
	@! cmp -s $(CHECKS_TOP_NETLIST) $(RESET_XCHECK_TOP_NETLIST) || { echo "$(RESET_XCHECK_TOP_EDIT) changes nothing"; exit 1; }
endif
	@echo "reset xcheck on turriff_rhe $(RESET_XCHECK_TOP_NETLIST), rhe_channel $(CHECKS_CHANNEL_NETLIST) in each instance"
	python3 flow/reset_xcheck_flops.py --top-netlist $(RESET_XCHECK_TOP_NETLIST) --partition-netlist $(CHECKS_CHANNEL_NETLIST) \
	  $(addprefix --reset ,$(RESET_XCHECK_RESETS)) $(addprefix --cells ,$(CHECKS_GATE_MODELS)) --out $(RESET_XCHECK_TOP_DIR)
	printf '%s\n' +incdir+$(abspath $(RESET_XCHECK_TOP_DIR)) +define+FUNCTIONAL +define+RESET_XCHECK_TOP_NETLIST \
	  $(abspath $(CHECKS_GATE_MODELS) $(RESET_XCHECK_TOP_NETLIST) $(CHECKS_CHANNEL_NETLIST) flow/reset_xcheck_tb.sv) \
	  > $(RESET_XCHECK_TOP_DIR)/files.f
	$(call checks_simulate,$(RESET_XCHECK_TOP_DIR),reset_xcheck_tb,reset xcheck)

# Flat timing, each corner and mode in a session of its own, at the grade that FLAT_GRADE names. It
# needs no layout stage of that grade, so the one layout is timed at both grades. The grade file goes to
# the timing sessions alone: a target-specific GRADE_SDC would reach the layout stages behind the
# prerequisites too, and rebuilt the layout at the other grade in signoff_call6.
FLAT_PERIOD_SCALE ?= 1.0
FLAT_GRADE ?= $(GRADE)
FLAT_GRADE_SDC := constraints/dfi_grade_$(FLAT_GRADE).sdc
FLAT_DIR := $(CHECKS_BUILD)/flat_timing/$(FLAT_GRADE)
flat-timing: export FLAT_TOP_NETLIST = $(CHECKS_TOP_NETLIST)
flat-timing: export FLAT_TOP_SPEF = $(CHECKS_TOP_SPEF)
flat-timing: export FLAT_PARTITION_NETLIST = $(CHECKS_CHANNEL_NETLIST)
flat-timing: export FLAT_PARTITION_SPEF = $(CHECKS_CHANNEL_SPEF)
flat-timing: export FLAT_STAGES = top=$(CHECKS_TOP_STAGE) partition=$(CHECKS_CHANNEL_STAGE)
flat-timing: export FLAT_PERIOD_SCALE := $(FLAT_PERIOD_SCALE)

flat-timing: checks-inputs $(CHECKS_TOP_NETLIST) $(foreach corner,slow fast,$(subst CORNER,$(corner),$(CHECKS_TOP_SPEF) $(CHECKS_CHANNEL_SPEF)))
	@test -s $(FLAT_GRADE_SDC) || { echo "flat timing: no grade file $(FLAT_GRADE_SDC)"; exit 1; }
	mkdir -p $(FLAT_DIR)
	@echo "flat timing at $(FLAT_GRADE_SDC)"
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    report=$(FLAT_DIR)/$$corner.$$mode.rpt; \
	    rm -f $$report; \
	    GRADE_SDC=$(FLAT_GRADE_SDC) $(call checks_flat_timing,$$corner,$$mode,$$report,$${report%.rpt}.log) || status=1; \
	    if [ -s $$report ]; then cat $$report; else tail -20 $${report%.rpt}.log; status=1; fi; \
	  done; \
	done; \
	exit $$status

# Exposure saturation, one victim hammered past 2**20 - 1. At about 6.3 million DFI cycles it is far over
# sign-off's bench time, so it runs here, outside sign-off and CI.
CHECKS_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECKS_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
CHECKS_DFI_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

bench-saturation:
	mkdir -p $(CHECKS_BUILD)/saturation
	printf '%s\n' +define+FUNCTIONAL $(abspath $(CHECKS_SRAM_MODELS) $(wildcard tb/cells/*.v) $(CHECKS_RTL) $(CHECKS_BENCH)) \
	  > $(CHECKS_BUILD)/saturation/files.f
	$(call checks_bench,$(CHECKS_BUILD)/saturation/files.f,$(CHECKS_BENCH_TOP),$(CHECKS_BUILD)/saturation/sim.log,\
	  +test=saturation +watchdog_us=80000 +period_ns=$(CHECKS_DFI_PERIOD))
