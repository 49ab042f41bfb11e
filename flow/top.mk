# Top level turriff_rhe: synthesis around the hardened partition, floorplan, scan, placement, clock
# trees, routing and GDS.
# Each stage reruns when the checksum of one of its inputs changes (flow/stamp.py).

include tools/top.mk

TOP_BUILD ?= build/turriff_rhe
TOP_SDC := constraints/turriff_rhe.func.sdc
TOP_SHIFT_SDC := constraints/turriff_rhe.shift.sdc
TOP_NETLIST := $(TOP_BUILD)/1_synth.v
TOP_SETTINGS := flow/top/settings.tcl
TOP_PICTURE := runs/turriff_rhe_place.png
TOP_ROUTE_PICTURE := runs/turriff_rhe_route.png
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_STAMP := python3 flow/stamp.py

# The partition's views and GDS are made by the partition's own flow (flow/channel.mk, channel-views and
# channel-final). A run can point TOP_PARTITION_VIEWS at other views of the same outline and pins, such
# as an abstract made before the partition is placed, and make then only checks that they exist.
TOP_PARTITION_VIEWS ?= build/rhe_channel/views
TOP_PARTITION_GDS ?= build/rhe_channel/final.gds
TOP_PARTITION_SINKS ?= build/rhe_channel/reports/clock_sinks.tsv
TOP_VIEWS := $(TOP_PARTITION_VIEWS)/rhe_channel.lef $(foreach corner,slow fast typ,$(TOP_PARTITION_VIEWS)/rhe_channel_$(corner).lib)

# Top shares of the targets (specification, dfi_clk insertion and skew, and the hold repair budget).
# dfi_clk is held to them over the whole hierarchy, partition registers included.
# The DDR3-1333 grade allows dfi_clk 4.2 ns of insertion, against 5.1 ns at 1,100 MT/s.
TOP_DFI_INSERTION_NS := $(if $(filter 1333,$(GRADE)),4.2,5.1)
TOP_DFI_SKEW_NS := 0.8
TOP_INSERTION_NS := 3.0
TOP_SKEW_NS := 0.5
TOP_HOLD_SHARE := 0.10

export TOP_BUILD TOP_NETLIST TOP_SDC TOP_PARTITION_VIEWS TOP_PARTITION_SINKS

.PHONY: top-synth top-floorplan top-place top-views top-picture top-stamps top-cts top-route top-eco top-final top-targets

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/detail_place.odb
top-views: $(TOP_VIEWS)
top-picture: $(TOP_PICTURE)
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_ROUTE_PICTURE) \
  $(foreach corner,typ slow fast,$(TOP_BUILD)/final.$(corner).spef)

top-stamps:

# Synthesis
$(TOP_BUILD)/synth.sums: $(TOP_VIEWS) top-stamps
	@$(TOP_STAMP) $@ --text "$(TOP_RTL)" $(TOP_RTL) $(GRADE_SDC) $(TOP_SDC) $(TOP_VIEWS) tools/synth_top.tcl tools/top.mk

$(TOP_NETLIST): $(TOP_BUILD)/synth.sums
	$(call top_synthesize,$@,$(GRADE_SDC),$(TOP_SDC),$(TOP_PARTITION_VIEWS),$(TOP_RTL))

# Layout stages: name, the database or netlist that the stage starts from, the database that it
# saves, and inputs of its own
define top_stage
$(TOP_BUILD)/$(1).sums: $(2) $(4) top-stamps
	@$$(TOP_STAMP) $$@ $(2) $(GRADE_SDC) $(TOP_SDC) $(4) $(TOP_VIEWS) $(TOP_SETTINGS) flow/top/$(1).tcl $(LAYOUT_SHARED) tools/pnr_stage_top.tcl tools/top.mk

$(TOP_BUILD)/$(3).odb: $(TOP_BUILD)/$(1).sums
	$$(call top_layout_stage,flow/top/$(1).tcl,$(TOP_BUILD)/$(1).log,$(TOP_BUILD)/$(1).sums)
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST),floorplan))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/floorplan.odb,scan_swap))
$(eval $(call top_stage,global_place,$(TOP_BUILD)/scan_swap.odb,global_place))
$(eval $(call top_stage,scan_stitch,$(TOP_BUILD)/global_place.odb,scan_stitch))
$(eval $(call top_stage,detail_place,$(TOP_BUILD)/scan_stitch.odb,detail_place))
$(eval $(call top_stage,cts,$(TOP_BUILD)/detail_place.odb,cts,$(TOP_SHIFT_SDC) $(TOP_PARTITION_SINKS)))
$(eval $(call top_stage,route,$(TOP_BUILD)/cts.odb,route,$(TOP_SHIFT_SDC)))
$(eval $(call top_stage,eco,$(TOP_BUILD)/route.odb,eco,$(TOP_SHIFT_SDC) $(TOP_BUILD)/route.slow.spef))
$(eval $(call top_stage,finish,$(TOP_BUILD)/eco.odb,final,$(TOP_SHIFT_SDC) $(TOP_PARTITION_SINKS)))

# The ECO stage times setup on the routed layout at sign-off's maximum RC
$(TOP_BUILD)/route.typ.spef $(TOP_BUILD)/route.slow.spef $(TOP_BUILD)/route.fast.spef &: \
  $(TOP_BUILD)/route.odb flow/corner_spef.tcl
	CORNER_SPEF_SETTINGS=$(TOP_SETTINGS) CORNER_SPEF_DEF=$(TOP_BUILD)/route.def CORNER_SPEF_PREFIX=$(TOP_BUILD)/route \
	  openroad -no_splash -threads $(TOP_THREADS) -exit flow/corner_spef.tcl > $(TOP_BUILD)/corner_spef_route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/corner_spef_route.log; exit 1; }

# The finish stage writes these beside final.odb
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef \
$(TOP_BUILD)/reports/clock_sinks_dfi.tsv $(TOP_BUILD)/reports/clock_sinks_host_trace.tsv: $(TOP_BUILD)/final.odb
	@test -f $@

# Parasitics at sign-off's three RC corners, for flat timing and the hand-off
$(TOP_BUILD)/final.typ.spef $(TOP_BUILD)/final.slow.spef $(TOP_BUILD)/final.fast.spef &: $(TOP_BUILD)/final.def flow/corner_spef.tcl
	CORNER_SPEF_SETTINGS=$(TOP_SETTINGS) CORNER_SPEF_DEF=$< CORNER_SPEF_PREFIX=$(TOP_BUILD)/final \
	  openroad -no_splash -threads $(TOP_THREADS) -exit flow/corner_spef.tcl > $(TOP_BUILD)/corner_spef.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/corner_spef.log; exit 1; }

# GDS: the final DEF streamed with the kit's layer map, with the cells', the SRAMs' and the
# partition's own layouts merged in
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_PARTITION_GDS) flow/top/stream.py
	klayout -zz -r flow/top/stream.py -rd input=$(TOP_BUILD)/final.def -rd partition_gds=$(TOP_PARTITION_GDS) -rd output=$@ \
	  > $(TOP_BUILD)/stream.log 2>&1 || { tail -20 $(TOP_BUILD)/stream.log; exit 1; }
	tail -1 $(TOP_BUILD)/stream.log

# Clock insertion and skew, dfi_clk over the hierarchy and the other clocks at the top, the top's
# hold repair area, and its row of partitions and SRAMs
top-targets: $(TOP_BUILD)/reports/clock_sinks_dfi.tsv $(TOP_BUILD)/reports/clock_sinks_host_trace.tsv $(TOP_BUILD)/final.def
	python3 flow/check_floorplan.py --level turriff_rhe --build $(TOP_BUILD) --def $(TOP_BUILD)/final.def \
	  --partition-lef $(TOP_PARTITION_VIEWS)/rhe_channel.lef
	python3 flow/report_clock.py --insertion $(TOP_DFI_INSERTION_NS) --skew $(TOP_DFI_SKEW_NS) $(TOP_BUILD)/reports/clock_sinks_dfi.tsv
	python3 flow/report_clock.py --insertion $(TOP_INSERTION_NS) --skew $(TOP_SKEW_NS) $(TOP_BUILD)/reports/clock_sinks_host_trace.tsv
	python3 flow/report_hold_area.py --share $(TOP_HOLD_SHARE) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(TOP_BUILD)/final.def
	python3 flow/check_grid.py --def $(TOP_BUILD)/final.def --settings $(TOP_SETTINGS) --level turriff_rhe
	python3 flow/report_spares.py --def $(TOP_BUILD)/final.def --settings $(TOP_SETTINGS) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lef $(TOP_PARTITION_VIEWS)/rhe_channel.lef \
	  $(foreach sram,1P 2P,--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_256x32_c2_bm_bist.lef)

# Pictures, drawn by OpenROAD from the DEF
$(TOP_PICTURE): $(TOP_BUILD)/detail_place.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(TOP_THREADS) -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	test $$(stat -c %s $@) -lt 300000

$(TOP_ROUTE_PICTURE): $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def flow/top/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(TOP_THREADS) -exit flow/top/picture.tcl > $(TOP_BUILD)/picture_route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture_route.log; exit 1; }
	test $$(stat -c %s $@) -lt 300000
