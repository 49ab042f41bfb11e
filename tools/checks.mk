# Tool commands of the project's own checks (flow/checks.mk)

ifndef CHECKS_TOOLS_MK
CHECKS_TOOLS_MK := 1

CHECKS_THREADS := 2

# Four-state simulation of DIR/files.f: $(call checks_simulate,DIR,TOP,PREFIX)
# A compile error, an $$error or a run that stops short of its own "PREFIX: PASS" line all fail.
define checks_simulate
(cd $(1) && poppy sim -f files.f --top $(2) --timescale 1ns/1ps --threads 1 --build-threads $(CHECKS_THREADS) \
  --seed 1 > sim.log 2>&1) || { grep -v "has no time unit" $(1)/sim.log | tail -30; exit 1; }
grep "^$(3): [a-zA-Z0-9]" $(1)/sim.log
grep -q "^$(3): PASS" $(1)/sim.log
endef

# One testbench run from the project root: $(call checks_bench,FILES,TOP,LOG,PLUSARGS)
# Only a last line of BENCH PASS passes. A compile error, a failed assertion or a run cut short fails.
define checks_bench
poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 --build-threads $(CHECKS_THREADS) --seed 1 $(4) \
  > $(3) 2>&1 || { grep -v "has no time unit" $(3) | tail -30; exit 1; }
grep -v ": warning: " $(3) | tail -n 20
test "$$(tail -n 1 $(3))" = "BENCH PASS"
endef

# Flat timing of one corner and mode, in a session of its own: $(call checks_flat_timing,CORNER,MODE,REPORT,LOG)
# The FLAT_* inputs come from the environment that flow/checks.mk exports.
checks_flat_timing = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORT=$(3) laypnr -threads $(CHECKS_THREADS) -no_splash \
  -exit flow/flat_timing.tcl > $(4) 2>&1

endif
