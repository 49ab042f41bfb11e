# Channel partition rhe_channel: synthesis, floorplan, placement, clock tree, routing, GDS, views,
# checks and equivalence.
# Each stage reruns when the checksum of one of its inputs changes (flow/stamp.py).

include tools/tools.mk

CHANNEL_BUILD ?= build/rhe_channel
CHANNEL_RTL ?= $(sort $(wildcard rtl/*.sv))
CHANNEL_SDC := constraints/rhe_channel.func.sdc
CHANNEL_SHIFT_SDC := constraints/rhe_channel.shift.sdc
CHANNEL_NETLIST := $(CHANNEL_BUILD)/synth/rhe_channel.v
CHANNEL_FLOW ?= flow/channel
CHANNEL_SETTINGS := $(CHANNEL_FLOW)/settings.tcl
CHANNEL_PICTURE ?= runs/rhe_channel_place.png
CHANNEL_ROUTE_PICTURE ?= runs/rhe_channel_route.png
CHANNEL_VIEWS := $(CHANNEL_BUILD)/views
CHANNEL_CORNERS := slow typ fast
STAMP := python3 flow/stamp.py

# Procedures that the stages of both levels source
LAYOUT_SHARED := flow/spare_cells.tcl flow/decap.tcl

# Outline and pins of release 1.1, which either grade's layout keeps so that it drops into the same
# floorplan at the top (runs/closure_1333.rst says how the table was made)
CHANNEL_RELEASE_PINS := runs/rhe_channel_pins_release_1.1.tsv

# Partition shares of the dfi_clk targets (specification, dfi_clk insertion and skew), and the hold repair budget
CHANNEL_INSERTION_NS := 2.0
CHANNEL_SKEW_NS := 0.6
CHANNEL_HOLD_SHARE := 0.10

export CHANNEL_BUILD CHANNEL_NETLIST CHANNEL_SDC

.PHONY: channel-synth channel-floorplan channel-gpl channel-place channel-check channel-equivalence channel-picture channel-stamps \
  channel-cts channel-route channel-final channel-views channel-targets channel-path-classes \
  channel-sram-timing channel-sram-timing-spoiled sram-timing-short $(CHANNEL_SRAM_TIMING)

channel-synth: $(CHANNEL_NETLIST)
channel-floorplan: $(CHANNEL_BUILD)/floorplan.odb
channel-gpl: $(CHANNEL_BUILD)/scan_stitch.odb
channel-place: $(CHANNEL_BUILD)/place.odb
channel-equivalence: $(CHANNEL_BUILD)/equivalence/pass
channel-picture: $(CHANNEL_PICTURE)
channel-cts: $(CHANNEL_BUILD)/cts.odb
channel-route: $(CHANNEL_BUILD)/route.odb
channel-final: $(CHANNEL_BUILD)/final.gds $(CHANNEL_BUILD)/final.def $(CHANNEL_BUILD)/reports/shift_summary.rpt $(CHANNEL_ROUTE_PICTURE) \
  $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_BUILD)/final.$(corner).spef)
channel-views: $(CHANNEL_VIEWS)/rhe_channel.lef $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_VIEWS)/rhe_channel_$(corner).lib)

# Floorplan and scan targets, on the latest placement that exists
channel-check: $(CHANNEL_BUILD)/scan_stitch.odb
	python3 flow/check_floorplan.py --build $(CHANNEL_BUILD) --settings $(CHANNEL_SETTINGS)

channel-stamps:

# Synthesis
$(CHANNEL_BUILD)/synth.sums: channel-stamps
	@$(STAMP) $@ --text "$(CHANNEL_RTL)" $(CHANNEL_RTL) $(GRADE_SDC) $(CHANNEL_SDC) tools/synth.tcl tools/tools.mk

$(CHANNEL_NETLIST): $(CHANNEL_BUILD)/synth.sums
	$(call channel_synthesize,$(@D),$(GRADE_SDC),$(CHANNEL_SDC),$(CHANNEL_RTL))

# Layout stages: name, the database or netlist that the stage starts from, the database that it saves
# Scripts that a stage sources besides settings.tcl
CHANNEL_SOURCES_route := $(CHANNEL_FLOW)/dfi_hold.tcl
CHANNEL_SOURCES_eco := $(CHANNEL_BUILD)/route.slow.spef

define channel_stage
$(CHANNEL_BUILD)/$(1).sums: $(2) channel-stamps
	@$$(STAMP) $$@ $(2) $(GRADE_SDC) $(CHANNEL_SDC) $(CHANNEL_SETTINGS) $(CHANNEL_FLOW)/$(1).tcl $(CHANNEL_SOURCES_$(1)) $(LAYOUT_SHARED) tools/pnr_stage.tcl tools/tools.mk

$(CHANNEL_BUILD)/$(3).odb: $(CHANNEL_BUILD)/$(1).sums
	$$(call channel_layout_stage,$(CHANNEL_FLOW)/$(1).tcl,$(CHANNEL_BUILD)/$(1).log)
endef

$(eval $(call channel_stage,floorplan,$(CHANNEL_NETLIST),floorplan))
$(eval $(call channel_stage,scan_swap,$(CHANNEL_BUILD)/floorplan.odb,scan_swap))
$(eval $(call channel_stage,global_place,$(CHANNEL_BUILD)/scan_swap.odb,global_place))
$(eval $(call channel_stage,scan_stitch,$(CHANNEL_BUILD)/global_place.odb,scan_stitch))
$(eval $(call channel_stage,place,$(CHANNEL_BUILD)/scan_stitch.odb,place))
$(eval $(call channel_stage,cts,$(CHANNEL_BUILD)/place.odb,cts))
$(eval $(call channel_stage,route,$(CHANNEL_BUILD)/cts.odb,route))
$(eval $(call channel_stage,eco,$(CHANNEL_BUILD)/route.odb,eco))
$(eval $(call channel_stage,finish,$(CHANNEL_BUILD)/eco.odb,final))

# The ECO stage times setup on the routed layout at sign-off's maximum RC
$(CHANNEL_BUILD)/eco.sums: $(CHANNEL_BUILD)/route.slow.spef

$(CHANNEL_BUILD)/route.typ.spef $(CHANNEL_BUILD)/route.slow.spef $(CHANNEL_BUILD)/route.fast.spef &: \
  $(CHANNEL_BUILD)/route.odb flow/corner_spef.tcl
	CORNER_SPEF_SETTINGS=$(CHANNEL_SETTINGS) CORNER_SPEF_DEF=$(CHANNEL_BUILD)/route.def CORNER_SPEF_PREFIX=$(CHANNEL_BUILD)/route \
	  openroad -no_splash -threads 4 -exit flow/corner_spef.tcl > $(CHANNEL_BUILD)/corner_spef_route.log 2>&1 \
	  || { tail -20 $(CHANNEL_BUILD)/corner_spef_route.log; exit 1; }

# The finish stage writes these beside final.odb
$(CHANNEL_BUILD)/final.def $(CHANNEL_BUILD)/final.v $(CHANNEL_BUILD)/final.spef $(CHANNEL_BUILD)/reports/clock_sinks.tsv: $(CHANNEL_BUILD)/final.odb
	@test -f $@

# Timing of the final layout in scan shift
$(CHANNEL_BUILD)/shift.sums: $(CHANNEL_BUILD)/final.odb channel-stamps
	@$(STAMP) $@ $(CHANNEL_BUILD)/final.odb $(CHANNEL_SHIFT_SDC) $(CHANNEL_SETTINGS) $(CHANNEL_FLOW)/shift.tcl tools/pnr_stage.tcl tools/tools.mk

$(CHANNEL_BUILD)/reports/shift_summary.rpt: $(CHANNEL_BUILD)/shift.sums
	CHANNEL_SDC=$(CHANNEL_SHIFT_SDC) $(call channel_layout_stage,$(CHANNEL_FLOW)/shift.tcl,$(CHANNEL_BUILD)/shift.log)

# GDS: the final DEF streamed with the kit's layer map, cells and SRAMs merged in
$(CHANNEL_BUILD)/final.gds: $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/final.def $(CHANNEL_FLOW)/stream.py
	klayout -zz -r $(CHANNEL_FLOW)/stream.py -rd input=$(CHANNEL_BUILD)/final.def -rd output=$@ \
	  > $(CHANNEL_BUILD)/stream.log 2>&1 || { tail -20 $(CHANNEL_BUILD)/stream.log; exit 1; }
	tail -1 $(CHANNEL_BUILD)/stream.log

# Parasitics at sign-off's three RC corners
$(CHANNEL_BUILD)/final.typ.spef $(CHANNEL_BUILD)/final.slow.spef $(CHANNEL_BUILD)/final.fast.spef &: \
  $(CHANNEL_BUILD)/final.def flow/corner_spef.tcl
	CORNER_SPEF_SETTINGS=$(CHANNEL_SETTINGS) CORNER_SPEF_DEF=$< CORNER_SPEF_PREFIX=$(CHANNEL_BUILD)/final \
	  openroad -no_splash -threads 4 -exit flow/corner_spef.tcl > $(CHANNEL_BUILD)/corner_spef.log 2>&1 \
	  || { tail -20 $(CHANNEL_BUILD)/corner_spef.log; exit 1; }

# Views for the top, one corner a session at that corner's parasitics; the slow session also writes the abstract
CHANNEL_CORNER_SPEF := $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_BUILD)/final.$(corner).spef)
$(CHANNEL_BUILD)/views.sums: $(CHANNEL_BUILD)/final.odb $(CHANNEL_CORNER_SPEF) channel-stamps
	@$(STAMP) $@ $(CHANNEL_BUILD)/final.odb $(CHANNEL_CORNER_SPEF) $(GRADE_SDC) $(CHANNEL_SDC) $(CHANNEL_SETTINGS) $(CHANNEL_FLOW)/views.tcl tools/pnr_stage.tcl tools/tools.mk

define channel_view_rule
$(CHANNEL_VIEWS)/rhe_channel_$(1).lib: $(CHANNEL_BUILD)/views.sums
	@mkdir -p $(CHANNEL_VIEWS)
	$$(call channel_view,$(CHANNEL_FLOW)/views.tcl,$(1),$(CHANNEL_VIEWS)/views_$(1).log)
endef
$(foreach corner,$(CHANNEL_CORNERS),$(eval $(call channel_view_rule,$(corner))))

$(CHANNEL_VIEWS)/rhe_channel.lef: $(CHANNEL_VIEWS)/rhe_channel_slow.lib
	test -s $@

# Clock insertion and skew, and the hold repair area, against the partition's targets
channel-targets: $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/reports/clock_sinks.tsv $(CHANNEL_BUILD)/final.def
	python3 flow/report_clock.py --insertion $(CHANNEL_INSERTION_NS) --skew $(CHANNEL_SKEW_NS) $(CHANNEL_BUILD)/reports/clock_sinks.tsv
	python3 flow/report_hold_area.py --share $(CHANNEL_HOLD_SHARE) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(CHANNEL_BUILD)/final.def
	python3 flow/check_grid.py --def $(CHANNEL_BUILD)/final.def --settings $(CHANNEL_SETTINGS) --level rhe_channel
	python3 flow/pin_table.py --def $(CHANNEL_BUILD)/final.def --reference $(CHANNEL_RELEASE_PINS)
	python3 flow/report_spares.py --def $(CHANNEL_BUILD)/final.def --settings $(CHANNEL_SETTINGS) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach sram,1P 2P,--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_256x32_c2_bm_bist.lef)

# SRAM pins on the final layout as it stands, setup at the slow corner and hold at the fast one, at
# both grades. It rebuilds nothing, so the one layout is timed at both periods.
CHANNEL_SRAM_TIMING := $(foreach grade,1333 1100,$(foreach corner,slow fast,sram-timing-$(grade)-$(corner)))

channel-sram-timing: $(CHANNEL_SRAM_TIMING)

define channel_sram_timing_rule
sram-timing-$(1)-$(2):
	@for file in $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/final.$(2).spef constraints/dfi_grade_$(1).sdc; do \
	  test -s $$$$file || { echo "channel-sram-timing: no $$$$file"; exit 1; }; done
	@mkdir -p $(CHANNEL_BUILD)/reports
	rm -f $(CHANNEL_BUILD)/reports/sram_timing_$(1)_$(2).rpt
	GRADE_SDC=constraints/dfi_grade_$(1).sdc SRAM_TIMING_CORNER=$(2) SRAM_TIMING_REPORT=$(CHANNEL_BUILD)/reports/sram_timing_$(1)_$(2).rpt \
	  $$(call channel_layout_stage,$(CHANNEL_FLOW)/sram_timing.tcl,$(CHANNEL_BUILD)/sram_timing_$(1)_$(2).log)
	cat $(CHANNEL_BUILD)/reports/sram_timing_$(1)_$(2).rpt
endef
$(foreach grade,1333 1100,$(foreach corner,slow fast,$(eval $(call channel_sram_timing_rule,$(grade),$(corner)))))

# The same report with a dfi_clk period that the SRAM reads cannot meet must fail
channel-sram-timing-spoiled:
	@test -s $(CHANNEL_BUILD)/final.odb || { echo "channel-sram-timing-spoiled: no $(CHANNEL_BUILD)/final.odb"; exit 1; }
	@mkdir -p $(CHANNEL_BUILD)/reports
	if $(MAKE) --no-print-directory sram-timing-short; then echo "channel-sram-timing-spoiled: a 5.700 ns period passed"; exit 1; fi
	grep "read data" $(CHANNEL_BUILD)/reports/sram_timing_short_slow.rpt

sram-timing-short:
	GRADE_SDC=tests/cases/dfi_grade_short.sdc SRAM_TIMING_CORNER=slow SRAM_TIMING_REPORT=$(CHANNEL_BUILD)/reports/sram_timing_short_slow.rpt \
	  $(call channel_layout_stage,$(CHANNEL_FLOW)/sram_timing.tcl,$(CHANNEL_BUILD)/sram_timing_short_slow.log)

# Worst setup paths by class on the placement as it stands, at the grade that GRADE names
# It does not rebuild the placement, so a placement made at one grade can be timed at the other.
# CLASSES_STAGE names another stage's database (cts, route, final) for the same table behind the tree,
# and CLASSES_SPEF a SPEF to time it on, such as final.slow.spef at sign-off's maximum RC.
CLASSES_STAGE ?= place
CLASSES_SPEF ?=
CHANNEL_CLASSES := $(CHANNEL_BUILD)/reports/$(CLASSES_STAGE)_classes_$(GRADE)$(if $(CLASSES_SPEF),_$(basename $(notdir $(CLASSES_SPEF)))).rpt

channel-path-classes:
	@test -s $(CHANNEL_BUILD)/$(CLASSES_STAGE).odb || { echo "channel-path-classes: no $(CHANNEL_BUILD)/$(CLASSES_STAGE).odb"; exit 1; }
	CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_SPEF=$(CLASSES_SPEF) CLASSES_REPORT=$(CHANNEL_CLASSES) \
	  $(call channel_layout_stage,$(CHANNEL_FLOW)/path_classes.tcl,$(CHANNEL_BUILD)/path_classes_$(CLASSES_STAGE)_$(GRADE).log)
	cat $(CHANNEL_CLASSES)

# Equivalence of the netlist at the end of global placement, scan stitched, with the RTL
$(CHANNEL_BUILD)/equivalence.sums: $(CHANNEL_BUILD)/scan_stitch.odb channel-stamps
	@$(STAMP) $@ --text "$(CHANNEL_RTL)" $(CHANNEL_BUILD)/scan_stitch.odb $(CHANNEL_RTL) \
	  tools/equivalence_channel.tcl tools/equivalence_channel.yaml tools/tools.mk

$(CHANNEL_BUILD)/equivalence/pass: $(CHANNEL_BUILD)/equivalence.sums
	$(call channel_equivalence,$(CHANNEL_BUILD),$(CHANNEL_RTL))
	touch $@

# Pictures
$(CHANNEL_PICTURE): $(CHANNEL_BUILD)/place.odb $(CHANNEL_FLOW)/picture.tcl
	PICTURE_DEF=$(CHANNEL_BUILD)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 4 -exit $(CHANNEL_FLOW)/picture.tcl > $(CHANNEL_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(CHANNEL_BUILD)/picture.log; exit 1; }
	test $$(stat -c %s $@) -lt 300000

$(CHANNEL_ROUTE_PICTURE): $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/final.def $(CHANNEL_FLOW)/picture.tcl
	PICTURE_DEF=$(CHANNEL_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 4 -exit $(CHANNEL_FLOW)/picture.tcl > $(CHANNEL_BUILD)/picture_route.log 2>&1 \
	  || { tail -20 $(CHANNEL_BUILD)/picture_route.log; exit 1; }
	test $$(stat -c %s $@) -lt 300000
