# Turriff-RHE: RTL to GDS for the channel partition and the top
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD := build
THREADS ?= 4

# dfi_clk speed grade of the layout: 1333 (DDR3-1333, 6.000 ns) or 1100 (1,100 MT/s, 7.272 ns). One layout at
# the faster grade serves both grades.
# Every reader of the functional constraints reads the grade file first.
GRADE ?= 1333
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
  ci-bench-top-1333 ci-bench-channel-1333 ci-coverage-top-1333 ci-coverage-channel-1333 \
  ci-mutants-top-1333 ci-mutants-channel-1333 \
  ci-layout ci-flow ci-early ci-early-channel ci-early-top ci-early-channel-1333 ci-early-top-1333 ci-floorplan \
  signoff signoff-1100 signoff-1333 signoff-channel-1100 signoff-channel-1333 \
  signoff-top-1100 signoff-top-1333 release release-channel release-top release-channel-1333 release-top-1333 handoff power-sources clean

all: channel-place top-place

# CI: function checks of both levels at both speed grades, the partition through global placement,
# its equivalence proof, early constraint checks at both grades and the floorplan rules.
# The DDR3-1333 grade's mutants would not fit CI's time, so they run in make signoff (and in the
# whole runs of make signoff-1333).
ci: ci-bench ci-mutants ci-layout

# Every function check is a sign-off run of its own. Within one run the testbench builds queue
# for the run's cores, and the top's mutants waited behind two of them. The shares fit the 15
# cores of the CI machine (make -j7 ci): 6 for the top's mutants, 3 for the partition's, 1 for
# each of the four bench runs and 4 for the layout stages. The four coverage runs take 2 cores
# each after the layout stages, when the bench runs are done.
CI_MUTANTS_TOP_THREADS ?= 6
CI_MUTANTS_CHANNEL_THREADS ?= 3
CI_BENCH_THREADS ?= 1
CI_COVERAGE_THREADS ?= 2

ci-bench: ci-bench-top ci-bench-channel ci-bench-top-1333 ci-bench-channel-1333
ci-coverage: ci-coverage-top ci-coverage-channel ci-coverage-top-1333 ci-coverage-channel-1333
ci-mutants: ci-mutants-top ci-mutants-channel
ci-function: ci-function-top ci-function-channel
ci-function-top: ci-bench-top ci-coverage-top ci-mutants-top
ci-function-channel: ci-bench-channel ci-coverage-channel ci-mutants-channel

# Function runs of one configuration: target suffix, configuration, cores for its mutants
define ci_function_runs
ci-bench-$(1):
	signoff run signoff/$(2).toml -j $$(CI_BENCH_THREADS) --only lock,design,bench --out $$(BUILD)/ci/$(2).bench

ci-coverage-$(1):
	signoff run signoff/$(2).toml -j $$(CI_COVERAGE_THREADS) --only coverage --out $$(BUILD)/ci/$(2).coverage

ci-mutants-$(1):
	signoff run signoff/$(2).toml -j $(3) --only mutants --out $$(BUILD)/ci/$(2).mutants
endef

$(eval $(call ci_function_runs,top,turriff_rhe,$(CI_MUTANTS_TOP_THREADS)))
$(eval $(call ci_function_runs,channel,rhe_channel,$(CI_MUTANTS_CHANNEL_THREADS)))
$(eval $(call ci_function_runs,top-1333,turriff_rhe_1333,$(CI_MUTANTS_TOP_THREADS)))
$(eval $(call ci_function_runs,channel-1333,rhe_channel_1333,$(CI_MUTANTS_CHANNEL_THREADS)))

# Layout stages and their checks one at a time, then the coverage runs on the cores that they and
# the bench runs leave
ci-layout:
	$(MAKE) -j1 ci-flow ci-early ci-floorplan
	$(MAKE) -j4 ci-coverage

ci-flow: channel-gpl channel-equivalence

# One layout serves both grades, so each grade's constraints are checked on the same placement and netlist.
ci-early: ci-early-channel ci-early-top ci-early-channel-1333 ci-early-top-1333

ci-early-channel: channel-gpl
	signoff run signoff/rhe_channel.toml -j $(THREADS) --early $(BUILD)/rhe_channel/scan_stitch.def --out $(BUILD)/ci/rhe_channel.early

ci-early-top: top-synth
	signoff run signoff/turriff_rhe.toml -j $(THREADS) --early $(BUILD)/turriff_rhe/1_synth.v --out $(BUILD)/ci/turriff_rhe.early

ci-early-channel-1333: channel-gpl
	signoff run signoff/rhe_channel_1333.toml -j $(THREADS) --early $(BUILD)/rhe_channel/scan_stitch.def \
	  --out $(BUILD)/ci/rhe_channel_1333.early

ci-early-top-1333: top-synth
	signoff run signoff/turriff_rhe_1333.toml -j $(THREADS) --early $(BUILD)/turriff_rhe/1_synth.v \
	  --out $(BUILD)/ci/turriff_rhe_1333.early

ci-floorplan: channel-gpl
	python3 flow/check_floorplan.py --level rhe_channel --build $(BUILD)/rhe_channel --settings flow/channel/settings.tcl

# Supply feed points of the IR-drop check at both levels, from the final layouts. Both speed grades
# read the same feed points.
power-sources: channel-final top-final
	python3 flow/power_sources.py --top-def $(BUILD)/turriff_rhe/final.def --partition-def $(BUILD)/rhe_channel/final.def \
	  --instance u_channel0 --top-out signoff/turriff_rhe.power.toml --partition-out signoff/rhe_channel.power.toml

# Every level to GDS once at the faster grade, the sign-off command on both levels at both grades, and
# the own checks at both grades. The two grades' runs go side by side, each on half of THREADS. The
# top's IR drop counts each partition at the power of the partition's own run at the same grade.
SIGNOFF_HALF_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))

signoff: channel-final channel-views top-final power-sources
	$(MAKE) -j2 THREADS=$(SIGNOFF_HALF_THREADS) signoff-channel-1100 signoff-channel-1333
	$(MAKE) -j2 THREADS=$(SIGNOFF_HALF_THREADS) signoff-top-1100 signoff-top-1333
	$(MAKE) scan-shift reset-xcheck channel-targets top-targets channel-sram-timing channel-sram-timing-spoiled
	$(MAKE) flat-timing FLAT_GRADE=1333
	$(MAKE) flat-timing FLAT_GRADE=1100

# Whole runs of one grade: the partition, its power into the top's IR model, then the top
define signoff_grade
signoff-channel-$(1):
	signoff run signoff/rhe_channel$(2).toml -j $$(THREADS)
	python3 flow/power_sources.py --partition-report $$(BUILD)/signoff/rhe_channel$(2)/report.json \
	  --configuration rhe_channel$(2) --power-out signoff/turriff_rhe$(2).partition_power.toml

signoff-top-$(1):
	signoff run signoff/turriff_rhe$(2).toml -j $$(THREADS)

signoff-$(1): channel-final channel-views top-final power-sources
	$$(MAKE) signoff-channel-$(1)
	$$(MAKE) signoff-top-$(1)
endef
$(eval $(call signoff_grade,1100,))
$(eval $(call signoff_grade,1333,_1333))

# The release bars on the levels that make signoff built, at both grades, each into a folder of its own.
# A top's run reads its partition's whole run of make signoff, so make -j4 release runs all four side by side.
release: release-channel release-top release-channel-1333 release-top-1333

release-channel release-top release-channel-1333 release-top-1333: release-%:
	signoff run signoff/$(release_configuration_$*).toml -j $(THREADS) --release --out $(BUILD)/release/$(release_configuration_$*)

release_configuration_channel := rhe_channel
release_configuration_top := turriff_rhe
release_configuration_channel-1333 := rhe_channel_1333
release_configuration_top-1333 := turriff_rhe_1333

clean:
	rm -rf $(BUILD)/*
