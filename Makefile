# Turriff-RHE: RTL to GDS for the channel partition and the top
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD := build
THREADS ?= 4

include tools/tools.mk
include flow/channel.mk
include flow/top.mk
include flow/checks.mk
include model/model.mk
include flow/handoff.mk

.PHONY: all ci ci-function ci-function-top ci-function-channel ci-flow ci-early ci-floorplan signoff release handoff power-sources clean

all: channel-place top-place

# CI: function checks at both levels, the partition through global placement,
# its equivalence proof, early constraint checks and the floorplan rules
ci: ci-function ci-flow ci-early ci-floorplan

# The two levels build the testbench apart and side by side, since each build is mostly one compile job
ci-function: ci-function-top ci-function-channel

ci-function-top:
	signoff run signoff/turriff_rhe.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/turriff_rhe.function

ci-function-channel:
	signoff run signoff/rhe_channel.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/rhe_channel.function

ci-flow: channel-gpl channel-equivalence

ci-early: channel-gpl top-synth
	signoff run signoff/rhe_channel.toml -j $(THREADS) --early $(BUILD)/rhe_channel/scan_stitch.def --out $(BUILD)/ci/rhe_channel.early
	signoff run signoff/turriff_rhe.toml -j $(THREADS) --early $(BUILD)/turriff_rhe/1_synth.v --out $(BUILD)/ci/turriff_rhe.early

ci-floorplan: channel-gpl
	python3 flow/check_floorplan.py --level rhe_channel --build $(BUILD)/rhe_channel --settings flow/channel/settings.tcl

# Supply feed points of the IR-drop check at both levels, from the final layouts
power-sources: channel-final top-final
	python3 flow/power_sources.py --top-def $(BUILD)/turriff_rhe/final.def --partition-def $(BUILD)/rhe_channel/final.def \
	  --instance u_channel0 --top-out signoff/turriff_rhe.power.toml --partition-out signoff/rhe_channel.power.toml \
	  $(if $(wildcard $(BUILD)/signoff/rhe_channel/report.json),--partition-report $(BUILD)/signoff/rhe_channel/report.json)

# Every level to GDS, the sign-off command on both, and the own checks
# The top's IR drop counts each partition at the power of the partition's own run.
signoff: channel-final channel-views top-final power-sources
	signoff run signoff/rhe_channel.toml -j $(THREADS)
	python3 flow/power_sources.py --top-def $(BUILD)/turriff_rhe/final.def --partition-def $(BUILD)/rhe_channel/final.def \
	  --instance u_channel0 --top-out signoff/turriff_rhe.power.toml --partition-out signoff/rhe_channel.power.toml \
	  --partition-report $(BUILD)/signoff/rhe_channel/report.json
	signoff run signoff/turriff_rhe.toml -j $(THREADS)
	$(MAKE) scan-shift reset-xcheck flat-timing channel-targets top-targets

# The release bars on the levels that make signoff built, each into a folder of its own
release:
	signoff run signoff/rhe_channel.toml -j $(THREADS) --release --out $(BUILD)/release/rhe_channel
	signoff run signoff/turriff_rhe.toml -j $(THREADS) --release --out $(BUILD)/release/turriff_rhe

clean:
	rm -rf $(BUILD)/*
