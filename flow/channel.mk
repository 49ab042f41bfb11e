# Channel partition rhe_channel: synthesis, floorplan, placement, checks and equivalence.
# Each stage reruns when the checksum of one of its inputs changes (flow/stamp.py).

include tools/tools.mk

CHANNEL_BUILD ?= build/rhe_channel
CHANNEL_RTL ?= $(sort $(wildcard rtl/*.sv))
CHANNEL_SDC := constraints/rhe_channel.func.sdc
CHANNEL_NETLIST := $(CHANNEL_BUILD)/synth/rhe_channel.v
CHANNEL_SETTINGS := flow/channel/settings.tcl
CHANNEL_PICTURE := runs/rhe_channel_place.png
STAMP := python3 flow/stamp.py

export CHANNEL_BUILD CHANNEL_NETLIST CHANNEL_SDC

.PHONY: channel-synth channel-floorplan channel-gpl channel-place channel-check channel-eqcheck channel-picture channel-stamps

channel-synth: $(CHANNEL_NETLIST)
channel-floorplan: $(CHANNEL_BUILD)/floorplan.odb
channel-gpl: $(CHANNEL_BUILD)/scan_stitch.odb
channel-place: $(CHANNEL_BUILD)/place.odb
channel-eqcheck: $(CHANNEL_BUILD)/equivalence/pass
channel-picture: $(CHANNEL_PICTURE)

# Floorplan and scan targets, on the latest placement that exists
channel-check: $(CHANNEL_BUILD)/scan_stitch.odb
	python3 flow/check_floorplan.py --build $(CHANNEL_BUILD) --settings $(CHANNEL_SETTINGS)

channel-stamps:

# Synthesis
$(CHANNEL_BUILD)/synth.sums: channel-stamps
	@$(STAMP) $@ --text "$(CHANNEL_RTL)" $(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl tools/tools.mk

$(CHANNEL_NETLIST): $(CHANNEL_BUILD)/synth.sums
	$(call channel_synthesize,$(@D),$(CHANNEL_SDC),$(CHANNEL_RTL))

# Layout stages: name, the database or netlist that the stage starts from
define channel_stage
$(CHANNEL_BUILD)/$(1).sums: $(2) channel-stamps
	@$$(STAMP) $$@ $(2) $(CHANNEL_SDC) $(CHANNEL_SETTINGS) flow/channel/$(1).tcl tools/pnr_stage.tcl tools/tools.mk

$(CHANNEL_BUILD)/$(1).odb: $(CHANNEL_BUILD)/$(1).sums
	$$(call channel_layout_stage,flow/channel/$(1).tcl,$(CHANNEL_BUILD)/$(1).log)
endef

$(eval $(call channel_stage,floorplan,$(CHANNEL_NETLIST)))
$(eval $(call channel_stage,scan_swap,$(CHANNEL_BUILD)/floorplan.odb))
$(eval $(call channel_stage,global_place,$(CHANNEL_BUILD)/scan_swap.odb))
$(eval $(call channel_stage,scan_stitch,$(CHANNEL_BUILD)/global_place.odb))
$(eval $(call channel_stage,place,$(CHANNEL_BUILD)/scan_stitch.odb))

# Equivalence of the netlist at the end of global placement, scan stitched, with the RTL
$(CHANNEL_BUILD)/equivalence.sums: $(CHANNEL_BUILD)/scan_stitch.odb channel-stamps
	@$(STAMP) $@ --text "$(CHANNEL_RTL)" $(CHANNEL_BUILD)/scan_stitch.odb $(CHANNEL_RTL) \
	  tools/eqcheck_channel.tcl tools/eqcheck_channel.yaml tools/tools.mk

$(CHANNEL_BUILD)/equivalence/pass: $(CHANNEL_BUILD)/equivalence.sums
	$(call channel_equivalence,$(CHANNEL_BUILD),$(CHANNEL_RTL))
	touch $@

# Picture
$(CHANNEL_PICTURE): $(CHANNEL_BUILD)/place.odb flow/channel/picture.tcl
	PICTURE_DEF=$(CHANNEL_BUILD)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 4 -exit flow/channel/picture.tcl > $(CHANNEL_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(CHANNEL_BUILD)/picture.log; exit 1; }
	test $$(stat -c %s $@) -lt 300000
