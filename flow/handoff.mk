# Hand-off views of a revision for chip integration (REV = a, b1 or b), included by the Makefile
#
#   make handoff-level REV=a LEVEL=msr_slice   one level's GDS, abstract, Liberty and SPEF a corner,
#                                              netlist and SDC a mode in $(HANDOFF_OUT)/REV/LEVEL
#   make handoff REV=a                         both levels, with REV/manifest.json
#   make handoff-update REV=a [LEVEL=...]      both levels or one, then their LEF, Liberty and SDC
#                                              copied into handoff/REV (committed)
#
# A level's views are built from its final layout alone, with the hand-off's own extraction, so
# that they exist before the level's sign-off run, whose [[rebuilt]] entries compare them with the
# committed ones. The top's Liberty reads the slice's views that its configuration names.
REV ?= a
LEVEL ?=
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_JOBS ?= $(THREADS)
HANDOFF := FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/scripts/handoff.py --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)
HANDOFF_LEVELS = $(if $(LEVEL),--level $(LEVEL))

.PHONY: handoff handoff-level handoff-update

handoff:
	$(HANDOFF) $(REV)

handoff-level:
	@[ -n "$(LEVEL)" ] || { echo "handoff-level: set LEVEL=msr_slice or LEVEL=msr_top"; exit 1; }
	$(HANDOFF) --level $(LEVEL) $(REV)

handoff-update:
	$(HANDOFF) $(HANDOFF_LEVELS) $(REV)
	$(HANDOFF) $(HANDOFF_LEVELS) --update $(REV)
