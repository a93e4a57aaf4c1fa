# Revisions after the netlist freeze
#
# A revision is a copy of revision a's sources in build/rev/NAME with the patches of its ECOs applied in
# order, each folder's patches in name order (unified diffs for patch -p1 from the repository root):
#
#   make rev-a     build/rev/a from eco/reset_ports
#   make rev-b1    build/rev/b1 from eco/b1 and eco/reset_ports
#   make rev-b     build/rev/b from eco/b1, eco/b and eco/reset_ports
#   make rev-c1    build/rev/c1 from eco/b1, eco/b, eco/c1 and eco/reset_ports (revision c's RTL is
#                  revision b's)
#
# eco/reset_ports holds the top bench's reset_ports run, the APB resets at the end of its reset_apb run, its
# check of the port registers in a reset and its check that apb_pslverr is only high together with apb_pready,
# which every revision's top bench carries; the RTL of those mends is in rtl/ itself, so every revision has it.
#
# A later revision lists the folders it builds on, for example
#   rev-b: ; $(call rev_build,b,b1 b)
# which applies eco/b1 and then eco/b. The model is copied too, since the case generators import it.

REV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REV_BUILD := $(REV_ROOT)/build/rev
REV_SOURCES := rtl tb tests model

# $(call rev_build,NAME,FOLDERS): the copy is made beside the old one and takes its place only once every
# patch has applied; a hunk that does not match exactly (no fuzz) fails the target and leaves no .rej file
define rev_build
	rm -rf $(REV_BUILD)/$(1).new
	mkdir -p $(REV_BUILD)/$(1).new
	cp -r $(addprefix $(REV_ROOT)/,$(REV_SOURCES)) $(REV_BUILD)/$(1).new/
	set -e; for folder in $(2); do \
	  patches=$$(ls $(REV_ROOT)/eco/$$folder/*.patch 2>/dev/null | LC_ALL=C sort); \
	  [ -n "$$patches" ] || { echo "eco/$$folder holds no patch"; exit 1; }; \
	  for patch in $$patches; do \
	    echo "apply eco/$$folder/$$(basename $$patch)"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	      -d $(REV_BUILD)/$(1).new -i $$patch; \
	  done; \
	done
	rm -rf $(REV_BUILD)/$(1)
	mv $(REV_BUILD)/$(1).new $(REV_BUILD)/$(1)
endef

.PHONY: rev-a
rev-a:
	$(call rev_build,a,reset_ports)

.PHONY: rev-b1
rev-b1:
	$(call rev_build,b1,b1 reset_ports)

.PHONY: rev-b
rev-b:
	$(call rev_build,b,b1 b reset_ports)

.PHONY: rev-c1
rev-c1:
	$(call rev_build,c1,b1 b c1 reset_ports)
