# Tool commands of the channel partition's flow (flow/channel.mk)

ifndef CHANNEL_TOOLS_MK
CHANNEL_TOOLS_MK := 1

CHANNEL_THREADS := 4
CHANNEL_SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis: $(call channel_synthesize,OUT_DIR,GRADE_SDC,SDC,RTL_FILES)
# gatesyn ends with 0 only when its run record says pass.
define channel_synthesize
mkdir -p $(1)
gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -h "FLOW-040\|FLOW-046" $(1)/synth.log
endef

# Layout stage: $(call channel_layout_stage,SCRIPT,LOG)
# --no-guess stops the stage at a constraint that matches nothing or anything else that laypnr
# would drop or guess; tools/pnr_stage.tcl names the checks by which each stage ends.
define channel_layout_stage
PNR_SCRIPT=$(1) laypnr --no-guess -threads $(CHANNEL_THREADS) -no_splash -exit tools/pnr_stage.tcl > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
tail -1 $(2)
endef

# Timing view of one corner, in a session of its own: $(call channel_view,SCRIPT,CORNER,LOG)
define channel_view
VIEW_CORNER=$(2) PNR_SCRIPT=$(1) laypnr --no-guess -threads $(CHANNEL_THREADS) -no_splash -exit tools/pnr_stage.tcl > $(3) 2>&1 \
  || { tail -30 $(3); exit 1; }
tail -1 $(3)
endef

# Equivalence of the stitched netlist and the RTL: $(call channel_equivalence,BUILD_DIR,RTL_FILES)
# eqcheck refuses symbolic links in its paths and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below. Only exit 0 is a proof.
# The checker writes the verdict into build/.../equivalence/eqcheck.out.
channel_comma := ,
channel_space := $(subst ,, )
CHANNEL_EQCHECK_LIBS := $(subst $(channel_space),$(channel_comma) ,$(patsubst %,'%',$(CHANNEL_SLOW_LIBS)))

define channel_equivalence
rm -rf $(1)/equivalence
mkdir -p $(1)/equivalence/in
cp -r $(1)/synth/stages $(1)/equivalence/in/stages
EQCHECK_NETLIST=$(1)/equivalence/in/net.v laypnr -threads $(CHANNEL_THREADS) -no_splash -exit tools/equivalence_channel.tcl \
  > $(1)/equivalence/netlist.log 2>&1 || { tail -20 $(1)/equivalence/netlist.log; exit 1; }
gatesyn ref --top rhe_channel $(addprefix --lib ,$(CHANNEL_SLOW_LIBS)) --remove-port scan_out --threads $(CHANNEL_THREADS) \
  --findings $(1)/equivalence/in/findings.txt -o $(1)/equivalence/in/ref.v $(2) > $(1)/equivalence/ref.log 2>&1 \
  || { tail -20 $(1)/equivalence/ref.log; exit 1; }
sed "s|@LIBS@|$(CHANNEL_EQCHECK_LIBS)|; s|@THREADS@|$(CHANNEL_THREADS)|" tools/equivalence_channel.yaml > $(1)/equivalence/job.yaml
cd $$(realpath $(1)/equivalence) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }
grep -h "Verdict" $(1)/equivalence/eqcheck.out
endef

endif
