# Top level turriff_rhe: synthesis around the hardened partition, floorplan, scan and placement.
# Each stage reruns when the checksum of one of its inputs changes (flow/stamp.py).

include tools/top.mk

TOP_BUILD ?= build/turriff_rhe
TOP_SDC := constraints/turriff_rhe.func.sdc
TOP_NETLIST := $(TOP_BUILD)/1_synth.v
TOP_SETTINGS := flow/top/settings.tcl
TOP_PICTURE := runs/turriff_rhe_place.png
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_STAMP := python3 flow/stamp.py

# The partition's views come from its placed database. A run can point TOP_PARTITION_VIEWS at other
# views of the same outline and pins, such as an abstract made before the partition is placed.
TOP_PARTITION_VIEWS ?= build/rhe_channel/views
TOP_PARTITION_DB ?= $(firstword $(wildcard $(addprefix build/rhe_channel/,final.odb route.odb cts.odb place.odb)))
TOP_VIEWS := $(TOP_PARTITION_VIEWS)/rhe_channel.lef $(foreach corner,slow fast typ,$(TOP_PARTITION_VIEWS)/rhe_channel_$(corner).lib)

export TOP_BUILD TOP_NETLIST TOP_SDC TOP_PARTITION_VIEWS

.PHONY: top-synth top-floorplan top-place top-views top-picture top-stamps

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/detail_place.odb
top-views: $(TOP_VIEWS)
top-picture: $(TOP_PICTURE)

top-stamps:

# Synthesis
$(TOP_BUILD)/synth.sums: $(TOP_VIEWS) top-stamps
	@$(TOP_STAMP) $@ --text "$(TOP_RTL)" $(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth_top.tcl tools/top.mk

$(TOP_NETLIST): $(TOP_BUILD)/synth.sums
	$(call top_synthesize,$@,$(TOP_SDC),$(TOP_PARTITION_VIEWS),$(TOP_RTL))

# Layout stages: name, the database or netlist that the stage starts from
define top_stage
$(TOP_BUILD)/$(1).sums: $(2) top-stamps
	@$$(TOP_STAMP) $$@ $(2) $(TOP_SDC) $(TOP_VIEWS) $(TOP_SETTINGS) flow/top/$(1).tcl tools/pnr_stage_top.tcl tools/top.mk

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sums
	$$(call top_layout_stage,flow/top/$(1).tcl,$(TOP_BUILD)/$(1).log)
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,scan_swap,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,global_place,$(TOP_BUILD)/scan_swap.odb))
$(eval $(call top_stage,scan_stitch,$(TOP_BUILD)/global_place.odb))
$(eval $(call top_stage,detail_place,$(TOP_BUILD)/scan_stitch.odb))

# Picture, drawn by OpenROAD from the DEF
$(TOP_PICTURE): $(TOP_BUILD)/detail_place.odb flow/top/picture.tcl
	PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_THREADS) -exit flow/top/picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	test $$(stat -c %s $@) -lt 300000

# Partition views, one corner a session; the slow session also writes the abstract. They are made
# only into their own folder, never over views given from elsewhere, and only where the partition's
# own flow (flow/channel.mk, which writes the same files) is not loaded.
ifeq ($(TOP_PARTITION_VIEWS)$(CHANNEL_VIEWS),build/rhe_channel/views)
$(TOP_PARTITION_VIEWS)/views.sums: $(TOP_PARTITION_DB) top-stamps
	@$(TOP_STAMP) $@ $(TOP_PARTITION_DB) $(wildcard $(basename $(TOP_PARTITION_DB)).spef) \
	  constraints/rhe_channel.func.sdc flow/top/partition_views.tcl tools/top.mk

$(TOP_PARTITION_VIEWS)/rhe_channel_%.lib: $(TOP_PARTITION_VIEWS)/views.sums
	@test -n "$(TOP_PARTITION_DB)" || { echo "no placed rhe_channel database in build/rhe_channel"; exit 1; }
	$(call top_partition_views,$(TOP_PARTITION_DB),$*,$(TOP_PARTITION_VIEWS)/views_$*.log)

$(TOP_PARTITION_VIEWS)/rhe_channel.lef: $(TOP_PARTITION_VIEWS)/rhe_channel_slow.lib
endif
