# Trial of the partition at the DDR3-1333 grade: synthesis and placement with that grade's constraints
# in a folder of their own, then the worst paths by class on that placement at both grades
# (runs/trial_1333_place.rst).

TRIAL_1333_BUILD := $(BUILD)/grade_1333/rhe_channel

.PHONY: trial-1333

trial-1333:
	$(MAKE) GRADE=1333 CHANNEL_BUILD=$(TRIAL_1333_BUILD) channel-place
	$(MAKE) GRADE=1333 CHANNEL_BUILD=$(TRIAL_1333_BUILD) channel-path-classes
	$(MAKE) GRADE=1100 CHANNEL_BUILD=$(TRIAL_1333_BUILD) channel-path-classes
