# Hand-off views of both levels, one folder a level with its manifest, and their check against the layouts.
# None of it is committed: make handoff builds it again.

include tools/handoff.mk

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_GRADES := 1100 1333
HANDOFF_GRADE_FILES := $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)=constraints/dfi_grade_$(grade).sdc)
HANDOFF_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Largest difference in port slack between the top's Liberty model and flat timing
HANDOFF_TOLERANCE_NS := 0.020

# Largest difference in slack between the delivered constraints and sign-off's own timing
HANDOFF_SDC_TOLERANCE_NS := 0.010
HANDOFF_SIGNOFF := $(BUILD)/signoff

# Sign-off configuration of each grade, as a suffix to the level's name
HANDOFF_SIGNOFF_1100 :=
HANDOFF_SIGNOFF_1333 := _1333

# Constraints of one level, one mode (func_GRADE or shift) and corner a session, as the timer holds them
# once it has read them on the final layout: $(call handoff_resolve_sdc,LEVEL,LAYOUT,MODE,CONSTRAINT_FILES,CORNER)
# The port budgets count from a register near the mean clock arrival, which the constraints look up
# with procedures of the sign-off installation. Its file defines them differently for the router,
# which then chose other registers, so the timer that sign-off runs reads the constraints here.
handoff_resolve_sdc = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(5) HANDOFF_DEF=$(2)/final.def HANDOFF_SPEF=$(2)/final.$(5).spef \
  HANDOFF_CONSTRAINTS="$(4)" HANDOFF_RESOLVED=$(HANDOFF_WORK)/$(1)/sdc/$(1).$(3).$(5).sdc \
  openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/resolve_sdc.tcl \
  > $(HANDOFF_WORK)/$(1)/sdc/$(1).$(3).$(5).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/sdc/$(1).$(3).$(5).log; exit 1; }

# The delivered constraint file of a level, mode and corner, timed alone in a session with no access to
# the sign-off installation, into STEM.tsv: $(call handoff_sdc_slack,LEVEL,FOLDER,SDC,CORNER,STEM)
# It reads the hand-off's own copies of the netlist, the SPEF and, at the top, the partition's Liberty.
handoff_sdc_slack = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(4) HANDOFF_SDC_FILE=$(3) HANDOFF_NETLIST=$(2)/$(1).v \
  HANDOFF_SPEF=$(2)/$(1)_$(4).spef HANDOFF_SLACK_TABLE=$(5).tsv HANDOFF_PARTITION_VIEWS=$(HANDOFF_CHANNEL) \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/sdc_slack.tcl \
  > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }

HANDOFF_CHANNEL := $(HANDOFF_DIR)/rhe_channel
HANDOFF_TOP := $(HANDOFF_DIR)/turriff_rhe

.PHONY: handoff handoff-levels handoff-channel handoff-top handoff-check handoff-sdc-check

handoff: channel-final channel-views top-final
	$(MAKE) handoff-levels

# From the layouts as they stand, which none of these targets rebuilds. The levels go one after the
# other to keep within HANDOFF_THREADS.
handoff-levels: handoff-check

.NOTPARALLEL: handoff-check

# Partition
handoff-channel: export HANDOFF_SETTINGS = $(CHANNEL_FLOW)/settings.tcl
handoff-channel:
	@for file in $(CHANNEL_BUILD)/final.gds $(CHANNEL_BUILD)/final.def $(CHANNEL_BUILD)/final.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_BUILD)/final.$(corner).spef) \
	  $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/reports/clock_sinks.tsv $(CHANNEL_VIEWS)/rhe_channel.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_VIEWS)/rhe_channel_$(corner).lib); do \
	  test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	rm -rf $(HANDOFF_CHANNEL) $(HANDOFF_WORK)/rhe_channel
	mkdir -p $(HANDOFF_CHANNEL) $(HANDOFF_WORK)/rhe_channel
	cp $(CHANNEL_BUILD)/final.gds $(HANDOFF_CHANNEL)/rhe_channel.gds
	cp $(CHANNEL_VIEWS)/rhe_channel.lef $(foreach corner,$(HANDOFF_CORNERS),$(CHANNEL_VIEWS)/rhe_channel_$(corner).lib) \
	  $(HANDOFF_CHANNEL)
	cp $(CHANNEL_BUILD)/final.v $(HANDOFF_CHANNEL)/rhe_channel.v
	for corner in $(HANDOFF_CORNERS); do cp $(CHANNEL_BUILD)/final.$$corner.spef $(HANDOFF_CHANNEL)/rhe_channel_$$corner.spef; done
	HANDOFF_NETLIST=$(HANDOFF_CHANNEL)/rhe_channel.pwr.v \
	  $(call handoff_session,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/rhe_channel/netlist.log)
	python3 flow/report_clock.py --insertion $(CHANNEL_INSERTION_NS) --skew $(CHANNEL_SKEW_NS) \
	  $(CHANNEL_BUILD)/reports/clock_sinks.tsv | tee $(HANDOFF_CHANNEL)/clock.rpt
	python3 flow/report_hold_area.py --share $(CHANNEL_HOLD_SHARE) --lef $(HANDOFF_CELL_LEF) $(CHANNEL_BUILD)/final.def \
	  | tee $(HANDOFF_CHANNEL)/hold_area.rpt
	mkdir -p $(HANDOFF_WORK)/rhe_channel/sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(foreach grade,$(HANDOFF_GRADES),$(call handoff_resolve_sdc,rhe_channel,$(CHANNEL_BUILD),func_$(grade),constraints/dfi_grade_$(grade).sdc $(CHANNEL_SDC),$$corner); ) \
	  $(call handoff_resolve_sdc,rhe_channel,$(CHANNEL_BUILD),shift,$(CHANNEL_SHIFT_SDC),$$corner); \
	done
	python3 flow/handoff/deliver_sdc.py --level rhe_channel --work $(HANDOFF_WORK)/rhe_channel/sdc \
	  --source func=$(CHANNEL_SDC) --source shift=$(CHANNEL_SHIFT_SDC) $(HANDOFF_GRADE_FILES) $(HANDOFF_CHANNEL) \
	  | tee $(HANDOFF_WORK)/rhe_channel/sdc/deliver.rpt
	python3 flow/handoff/manifest.py --level rhe_channel --layout $(CHANNEL_BUILD) --views-grade $(GRADE) $(HANDOFF_CHANNEL)

# Top, whose own views are written here, one corner a session, on the partitions' views
handoff-top: export HANDOFF_SETTINGS = flow/top/settings.tcl
handoff-top: export HANDOFF_PARTITION_VIEWS = $(TOP_PARTITION_VIEWS)
handoff-top:
	@for file in $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/final.$(corner).spef) \
	  $(TOP_BUILD)/final.odb $(TOP_BUILD)/reports/clock_sinks_dfi.tsv $(TOP_BUILD)/reports/clock_sinks_host_trace.tsv \
	  $(TOP_PARTITION_VIEWS)/rhe_channel.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_PARTITION_VIEWS)/rhe_channel_$(corner).lib); do \
	  test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)/turriff_rhe
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/turriff_rhe
	cp $(TOP_BUILD)/final.gds $(HANDOFF_TOP)/turriff_rhe.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF_TOP)/turriff_rhe.v
	for corner in $(HANDOFF_CORNERS); do cp $(TOP_BUILD)/final.$$corner.spef $(HANDOFF_TOP)/turriff_rhe_$$corner.spef; done
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner HANDOFF_VIEWS=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK)/turriff_rhe \
	    $(call handoff_session,flow/handoff/top_views.tcl,$(HANDOFF_WORK)/turriff_rhe/views_$$corner.log); \
	done
	HANDOFF_NETLIST=$(HANDOFF_TOP)/turriff_rhe.pwr.v \
	  $(call handoff_session,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/turriff_rhe/netlist.log)
	python3 flow/report_clock.py --insertion $(TOP_DFI_INSERTION_NS) --skew $(TOP_DFI_SKEW_NS) \
	  $(TOP_BUILD)/reports/clock_sinks_dfi.tsv | tee $(HANDOFF_TOP)/clock_dfi.rpt
	python3 flow/report_clock.py --insertion $(TOP_INSERTION_NS) --skew $(TOP_SKEW_NS) \
	  $(TOP_BUILD)/reports/clock_sinks_host_trace.tsv | tee $(HANDOFF_TOP)/clock_host_trace.rpt
	python3 flow/report_hold_area.py --share $(TOP_HOLD_SHARE) --lef $(HANDOFF_CELL_LEF) $(TOP_BUILD)/final.def \
	  | tee $(HANDOFF_TOP)/hold_area.rpt
	mkdir -p $(HANDOFF_WORK)/turriff_rhe/sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(foreach grade,$(HANDOFF_GRADES),$(call handoff_resolve_sdc,turriff_rhe,$(TOP_BUILD),func_$(grade),constraints/dfi_grade_$(grade).sdc $(TOP_SDC),$$corner); ) \
	  $(call handoff_resolve_sdc,turriff_rhe,$(TOP_BUILD),shift,$(TOP_SHIFT_SDC),$$corner); \
	done
	python3 flow/handoff/deliver_sdc.py --level turriff_rhe --work $(HANDOFF_WORK)/turriff_rhe/sdc \
	  --source func=$(TOP_SDC) --source shift=$(TOP_SHIFT_SDC) $(HANDOFF_GRADE_FILES) --partition rhe_channel $(HANDOFF_TOP) \
	  | tee $(HANDOFF_WORK)/turriff_rhe/sdc/deliver.rpt
	python3 flow/handoff/manifest.py --level turriff_rhe --layout $(TOP_BUILD) --views-grade $(GRADE) $(HANDOFF_TOP)

# Views against their layouts
# The abstracts against the DEFs' outlines and pins, and the top's models against flat timing of the
# same port paths at each corner. Each comparison is also run once on a spoiled input,
# which it must fail.
handoff-check: export HANDOFF_VIEWS = $(HANDOFF_TOP)
handoff-check: export HANDOFF_CHECK_DIR = $(HANDOFF_WORK)/check
handoff-check: export HANDOFF_SDC = $(TOP_SDC)
handoff-check: export HANDOFF_TOP_NETLIST = $(TOP_BUILD)/final.v
handoff-check: export HANDOFF_TOP_SPEF = $(TOP_BUILD)/final.CORNER.spef
handoff-check: export HANDOFF_PARTITION_NETLIST = $(CHANNEL_BUILD)/final.v
handoff-check: export HANDOFF_PARTITION_SPEF = $(CHANNEL_BUILD)/final.CORNER.spef
handoff-check: handoff-channel handoff-top handoff-sdc-check
	rm -rf $(HANDOFF_WORK)/check
	mkdir -p $(HANDOFF_WORK)/check
	python3 flow/handoff/check_views.py pins --lef $(HANDOFF_CHANNEL)/rhe_channel.lef --def $(CHANNEL_BUILD)/final.def \
	  | tee $(HANDOFF_WORK)/check/pins_rhe_channel.rpt
	python3 flow/handoff/check_views.py pins --lef $(HANDOFF_TOP)/turriff_rhe.lef --def $(TOP_BUILD)/final.def \
	  | tee $(HANDOFF_WORK)/check/pins_turriff_rhe.rpt
	if python3 flow/handoff/check_views.py pins --lef $(HANDOFF_CHANNEL)/rhe_channel.lef --def $(CHANNEL_BUILD)/final.def \
	  --try-pin-move 'cfg_req_addr[0]=0.48' > $(HANDOFF_WORK)/check/pins_moved.rpt; then \
	  echo "handoff-check: the pin check passed a moved pin"; exit 1; fi
	grep "^pins: cfg_req_addr\[0\]: " $(HANDOFF_WORK)/check/pins_moved.rpt
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_port_paths,model,$$corner,$(HANDOFF_WORK)/check/model_$$corner.log); \
	  $(call handoff_port_paths,flat,$$corner,$(HANDOFF_WORK)/check/flat_$$corner.log); \
	  python3 flow/handoff/check_views.py paths --model $(HANDOFF_WORK)/check/model_$$corner.tsv \
	    --flat $(HANDOFF_WORK)/check/flat_$$corner.tsv --tolerance $(HANDOFF_TOLERANCE_NS) \
	    | tee $(HANDOFF_WORK)/check/paths_$$corner.rpt; \
	done
	if python3 flow/handoff/check_views.py paths --model $(HANDOFF_WORK)/check/model_slow.tsv \
	  --flat $(HANDOFF_WORK)/check/flat_slow.tsv --tolerance $(HANDOFF_TOLERANCE_NS) \
	  --try-slack-shift 'host_in_valid=0.025' > $(HANDOFF_WORK)/check/paths_shifted.rpt; then \
	  echo "handoff-check: the path check passed a shifted slack"; exit 1; fi
	grep "^paths: host_in_valid setup: " $(HANDOFF_WORK)/check/paths_shifted.rpt
	@echo "handoff-check: PASS"

# Delivered constraints against sign-off
# Each file is timed alone at its corner and compared with sign-off's session of the same mode and
# corner, the functional files of a grade with that grade's runs and the shift files with both. The
# comparison is also run once on a file with one input delay moved by 15 ps, and once on the other
# grade's file, and must fail on both.
HANDOFF_SDC_CHECK := $(HANDOFF_WORK)/sdc_check
HANDOFF_SDC_SPOILED := $(HANDOFF_SDC_CHECK)/spoiled

# One delivered file of a level against one sign-off run:
# $(call handoff_sdc_compare,LEVEL,MODE,CORNER,NAME,CONFIGURATION)
# NAME is the file's mode as delivered (func_GRADE or shift), and the report is LEVEL.NAME.CORNER.CONFIGURATION.rpt.
handoff_sdc_compare = sdc=$(HANDOFF_DIR)/$(1)/$(1).$(4).$(3).sdc; test -f $$sdc || sdc=$(HANDOFF_DIR)/$(1)/$(1).$(4).sdc; \
  judged="--judged $(CHANNEL_BUILD)/final.def"; \
  if [ $(1) = turriff_rhe ]; then judged="--judged $(TOP_BUILD)/final.def --judged $(TOP_PARTITION_VIEWS)/rhe_channel_$(3).lib"; fi; \
  python3 flow/handoff/check_views.py sdc --signoff $(HANDOFF_SIGNOFF)/$(5) --mode $(2) --corner $(3) --sdc $$sdc \
    --slacks $(HANDOFF_SDC_CHECK)/$(1).$(4).$(3).tsv --tolerance $(HANDOFF_SDC_TOLERANCE_NS) $$judged \
    | tee $(HANDOFF_SDC_CHECK)/$(1).$(4).$(3).$(5).rpt

handoff-sdc-check: handoff-channel handoff-top
	rm -rf $(HANDOFF_SDC_CHECK)
	mkdir -p $(HANDOFF_SDC_CHECK)
	for level in rhe_channel turriff_rhe; do for corner in $(HANDOFF_CORNERS); do \
	  for name in $(foreach grade,$(HANDOFF_GRADES),func_$(grade)) shift; do \
	    sdc=$(HANDOFF_DIR)/$$level/$$level.$$name.$$corner.sdc; test -f $$sdc || sdc=$(HANDOFF_DIR)/$$level/$$level.$$name.sdc; \
	    $(call handoff_sdc_slack,$${level},$(HANDOFF_DIR)/$${level},$$sdc,$$corner,$(HANDOFF_SDC_CHECK)/$$level.$$name.$$corner); \
	  done; \
	  $(foreach grade,$(HANDOFF_GRADES), \
	    $(call handoff_sdc_compare,$${level},func,$${corner},func_$(grade),$${level}$(HANDOFF_SIGNOFF_$(grade))); \
	    $(call handoff_sdc_compare,$${level},shift,$${corner},shift,$${level}$(HANDOFF_SIGNOFF_$(grade)));) \
	done; done

	sdc=$(HANDOFF_TOP)/turriff_rhe.func_1333.slow.sdc; test -f $$sdc || sdc=$(HANDOFF_TOP)/turriff_rhe.func_1333.sdc; \
	  sed 's/^set_input_delay 4\.400000 \(.* -max .*\[get_ports {trace_in_data\[10\]}\]\)$$/set_input_delay 4.415000 \1/' \
	  $$sdc > $(HANDOFF_SDC_SPOILED).sdc; \
	  if cmp -s $$sdc $(HANDOFF_SDC_SPOILED).sdc; then echo "handoff-sdc-check: the input delay was not found to spoil"; exit 1; fi
	$(call handoff_sdc_slack,turriff_rhe,$(HANDOFF_TOP),$(HANDOFF_SDC_SPOILED).sdc,slow,$(HANDOFF_SDC_SPOILED))
	if python3 flow/handoff/check_views.py sdc --signoff $(HANDOFF_SIGNOFF)/turriff_rhe_1333 --mode func --corner slow \
	  --sdc $(HANDOFF_SDC_SPOILED).sdc --slacks $(HANDOFF_SDC_SPOILED).tsv --tolerance $(HANDOFF_SDC_TOLERANCE_NS) > $(HANDOFF_SDC_SPOILED).rpt; then \
	  echo "handoff-sdc-check: the check passed a spoiled input delay"; exit 1; fi
	grep -F "from trace_in_data[10]: sign-off" $(HANDOFF_SDC_SPOILED).rpt

	sdc=$(HANDOFF_TOP)/turriff_rhe.func_1100.slow.sdc; test -f $$sdc || sdc=$(HANDOFF_TOP)/turriff_rhe.func_1100.sdc; \
	  if python3 flow/handoff/check_views.py sdc --signoff $(HANDOFF_SIGNOFF)/turriff_rhe_1333 --mode func --corner slow \
	    --sdc $$sdc --slacks $(HANDOFF_SDC_CHECK)/turriff_rhe.func_1100.slow.tsv --tolerance $(HANDOFF_SDC_TOLERANCE_NS) \
	    > $(HANDOFF_SDC_CHECK)/other_grade.rpt; then \
	  echo "handoff-sdc-check: the check passed the other grade's file"; exit 1; fi
	grep -F "dfi_clk period: sign-off 6.000000, delivered 7.272000 ns" $(HANDOFF_SDC_CHECK)/other_grade.rpt
	@echo "handoff-sdc-check: PASS"
