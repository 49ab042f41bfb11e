# Turriff-RHE: RTL to GDS for the channel partition and the top
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD := build
THREADS ?= 4

# dfi_clk speed grade: 1100 (1,100 MT/s) or 1333 (DDR3-1333)
# Every reader of the functional constraints reads the grade file first.
GRADE ?= 1100
GRADE_SDC := constraints/dfi_grade_$(GRADE).sdc
ifeq ($(wildcard $(GRADE_SDC)),)
$(error GRADE=$(GRADE) has no grade file $(GRADE_SDC))
endif
export GRADE_SDC

include tools/tools.mk
include flow/channel.mk
include flow/top.mk
include flow/checks.mk
include model/model.mk
include flow/handoff.mk
include flow/grade.mk

.PHONY: all ci ci-bench ci-coverage ci-mutants ci-function ci-function-top ci-function-channel \
  ci-bench-top ci-bench-channel ci-coverage-top ci-coverage-channel ci-mutants-top ci-mutants-channel \
  ci-layout ci-flow ci-early ci-early-channel ci-early-top ci-floorplan signoff release release-channel release-top \
  handoff power-sources clean

all: channel-place top-place

# CI: function checks at both levels, the partition through global placement,
# its equivalence proof, early constraint checks and the floorplan rules
ci: ci-bench ci-mutants ci-layout

# Every function check is a sign-off run of its own. Within one run the testbench builds queue
# for the run's cores, and the top's mutants waited behind two of them. The shares fit the 15
# cores of the CI machine (make -j5 ci): 6 for the top's mutants, 3 for the partition's, 1 for
# each bench run and 4 for the layout stages, whose cores the two coverage runs take after them.
CI_MUTANTS_TOP_THREADS ?= 6
CI_MUTANTS_CHANNEL_THREADS ?= 3
CI_BENCH_THREADS ?= 1
CI_COVERAGE_THREADS ?= 2

ci-bench: ci-bench-top ci-bench-channel
ci-coverage: ci-coverage-top ci-coverage-channel
ci-mutants: ci-mutants-top ci-mutants-channel
ci-function: ci-function-top ci-function-channel
ci-function-top: ci-bench-top ci-coverage-top ci-mutants-top
ci-function-channel: ci-bench-channel ci-coverage-channel ci-mutants-channel

ci-bench-top:
	signoff run signoff/turriff_rhe.toml -j $(CI_BENCH_THREADS) --only lock,design,bench --out $(BUILD)/ci/turriff_rhe.bench

ci-bench-channel:
	signoff run signoff/rhe_channel.toml -j $(CI_BENCH_THREADS) --only lock,design,bench --out $(BUILD)/ci/rhe_channel.bench

ci-coverage-top:
	signoff run signoff/turriff_rhe.toml -j $(CI_COVERAGE_THREADS) --only coverage --out $(BUILD)/ci/turriff_rhe.coverage

ci-coverage-channel:
	signoff run signoff/rhe_channel.toml -j $(CI_COVERAGE_THREADS) --only coverage --out $(BUILD)/ci/rhe_channel.coverage

ci-mutants-top:
	signoff run signoff/turriff_rhe.toml -j $(CI_MUTANTS_TOP_THREADS) --only mutants --out $(BUILD)/ci/turriff_rhe.mutants

ci-mutants-channel:
	signoff run signoff/rhe_channel.toml -j $(CI_MUTANTS_CHANNEL_THREADS) --only mutants --out $(BUILD)/ci/rhe_channel.mutants

# Layout stages and their checks one at a time, then the coverage runs on the same cores
ci-layout:
	$(MAKE) -j1 ci-flow ci-early ci-floorplan
	$(MAKE) -j2 ci-coverage

ci-flow: channel-gpl channel-equivalence

ci-early: ci-early-channel ci-early-top

ci-early-channel: channel-gpl
	signoff run signoff/rhe_channel.toml -j $(THREADS) --early $(BUILD)/rhe_channel/scan_stitch.def --out $(BUILD)/ci/rhe_channel.early

ci-early-top: top-synth
	signoff run signoff/turriff_rhe.toml -j $(THREADS) --early $(BUILD)/turriff_rhe/1_synth.v --out $(BUILD)/ci/turriff_rhe.early

ci-floorplan: channel-gpl
	python3 flow/check_floorplan.py --level rhe_channel --build $(BUILD)/rhe_channel --settings flow/channel/settings.tcl

# Supply feed points of the IR-drop check at both levels, from the final layouts. Both speed grades
# read the same feed points.
power-sources: channel-final top-final
	python3 flow/power_sources.py --top-def $(BUILD)/turriff_rhe/final.def --partition-def $(BUILD)/rhe_channel/final.def \
	  --instance u_channel0 --top-out signoff/turriff_rhe.power.toml --partition-out signoff/rhe_channel.power.toml

# Every level to GDS, the sign-off command on both, and the own checks
# The top's IR drop counts each partition at the power of the partition's own run.
signoff: channel-final channel-views top-final power-sources
	signoff run signoff/rhe_channel.toml -j $(THREADS)
	python3 flow/power_sources.py --partition-report $(BUILD)/signoff/rhe_channel/report.json --period-ns 7.272 \
	  --power-out signoff/turriff_rhe.partition_power.toml
	signoff run signoff/turriff_rhe.toml -j $(THREADS)
	$(MAKE) scan-shift reset-xcheck flat-timing channel-targets top-targets

# The release bars on the levels that make signoff built, each into a folder of its own. The top's
# run reads the partition's whole run of make signoff, so make -j2 release runs the two side by side.
release: release-channel release-top

release-channel:
	signoff run signoff/rhe_channel.toml -j $(THREADS) --release --out $(BUILD)/release/rhe_channel

release-top:
	signoff run signoff/turriff_rhe.toml -j $(THREADS) --release --out $(BUILD)/release/turriff_rhe

clean:
	rm -rf $(BUILD)/*
