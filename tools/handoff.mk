# Tool commands of the hand-off views (flow/handoff.mk)

ifndef HANDOFF_TOOLS_MK
HANDOFF_TOOLS_MK := 1

HANDOFF_THREADS := 3

# Session of a hand-off script: $(call handoff_session,SCRIPT,LOG)
# The script's inputs come through the environment of the call. tools/pnr_handoff.tcl names the checks
# by which each script ends. The recipe is one line, so that it can stand in a shell loop.
handoff_session = PNR_SCRIPT=$(1) laypnr --no-guess -threads $(HANDOFF_THREADS) -no_splash -exit tools/pnr_handoff.tcl \
  > $(2) 2>&1 || { tail -30 $(2); exit 1; }; tail -1 $(2)

# Port paths of the top on its model or flat, one corner a session: $(call handoff_port_paths,SIDE,CORNER,LOG)
# The script's own table is the result, so the session runs without --no-guess, as flat timing does.
handoff_port_paths = HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) laypnr -threads $(HANDOFF_THREADS) -no_splash \
  -exit flow/handoff/port_paths.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

endif
