# Tool commands of the top-level flow (flow/top.mk)

ifndef TOP_TOOLS_MK
TOP_TOOLS_MK := 1

TOP_THREADS := 3

# Synthesis around the hardened partition: $(call top_synthesize,NETLIST,GRADE_SDC,SDC,VIEWS_DIR,RTL_FILES)
# gatesyn ends with 0 only when its run record says pass.
define top_synthesize
mkdir -p $(dir $(1))synth
gatesyn --run-record $(dir $(1))synth/run.json tools/synth_top.tcl $(1) $(2) $(3) $(4) $(5) \
  > $(dir $(1))synth/synth.log 2>&1 || { tail -20 $(dir $(1))synth/synth.log; exit 1; }
grep -h "FLOW-040\|FLOW-046" $(dir $(1))synth/synth.log
endef

# Layout stage: $(call top_layout_stage,SCRIPT,LOG,STAMP)
# --no-guess stops the stage at a constraint that matches nothing or anything else that laypnr
# would drop or guess; tools/pnr_stage_top.tcl names the checks by which each stage ends.
# A stage that fails may have saved its database for a look, so it drops its stamp, and the next
# call runs it again.
define top_layout_stage
PNR_SCRIPT=$(1) laypnr --no-guess -threads $(TOP_THREADS) -no_splash -exit tools/pnr_stage_top.tcl > $(2) 2>&1 \
  || { rm -f $(3); tail -30 $(2); exit 1; }
tail -1 $(2)
endef

endif
