# Hand-off views of a revision for chip integration (REV = a, b1 or b), included by the Makefile
#
#   make handoff REV=a          both levels' GDS, abstract, Liberty and SPEF a corner, netlist and SDC
#                               a mode in $(HANDOFF_OUT)/REV/LEVEL, with REV/manifest.json
#   make handoff-update REV=a   the same, then its LEF, Liberty and SDC copied into handoff/REV (committed)
#
# The views are built from each level's final layout and the parasitics and netlist of its sign-off
# run, so they come after the sign-off runs of that layout. HANDOFF_PARASITICS=extract extracts in
# the hand-off's own session instead, for a layout that has no sign-off run yet.
REV ?= a
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_JOBS ?= $(THREADS)
HANDOFF := FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/scripts/handoff.py --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)

.PHONY: handoff handoff-update

handoff:
	$(HANDOFF) $(REV)

handoff-update: handoff
	$(HANDOFF) --update $(REV)
