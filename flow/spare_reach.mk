# Reach of revision c's spare cells for the metal-only change of revision c1, included by the
# Makefile
#
#   make spare-reach    each level's report in build/spare_reach/<level>_c.txt
#
# For every spare cell of a level's final layout, flow/scripts/spare_reach.tcl gives the other
# nets' wiring over its signal pins, whether each pin keeps a free via landing, and the distance to
# the nearest cell that revision c1 changes; it fails on a layout without spare cells, on a
# reference pattern that matches no cell and on a pin it cannot classify.
#
# References, the cells beside which revision c1 adds logic, as instance name patterns (backslashes
# removed from the names; \[ matches a bracket). The slice: the pack's per-channel stage registers
# (stage_force, stage_select), its output registers (px_data, px_keep) and the sticky saturation
# flag (sat_flag). The top: the APB block's read data register (apb_prdata) and the path of the ID
# value's bits 0 and 1 into it, the response register's bits 0 and 1 (resp_data) and the ID select
# register (sel_id); the gates between them have names made by synthesis and are not matched.
SPARE_REACH_VARIANT ?= c
SPARE_REACH_LEVELS ?= msr_slice msr_top
SPARE_REACH_FOLDER ?= $(BUILD)/spare_reach
# Each level's final database; SPARE_REACH_ODB_<level> names another
SPARE_REACH_ODB_msr_slice ?= $(BUILD)/msr_slice/results/asap7/msr_slice/$(SPARE_REACH_VARIANT)/6_final.odb
SPARE_REACH_ODB_msr_top ?= $(BUILD)/msr_top/results/asap7/msr_top/$(SPARE_REACH_VARIANT)/6_final.odb
SPARE_REFERENCES_msr_slice ?= u_pack/*stage_force* u_pack/*stage_select* u_pack/px_data* \
  u_pack/px_keep* u_pack/sat_flag*
SPARE_REFERENCES_msr_top ?= u_apb/apb_prdata* u_apb/resp_data\[0\]* u_apb/resp_data\[1\]* \
  u_apb/sel_id*

# $(call spare_reach_level,LEVEL): one level's report; the log keeps the tool's output
define spare_reach_level
rm -f $(SPARE_REACH_FOLDER)/$(1)_$(SPARE_REACH_VARIANT).txt; \
SPARES_ODB=$(SPARE_REACH_ODB_$(1)) \
  SPARE_REFERENCES='$(SPARE_REFERENCES_$(1))' \
  SPARE_REACH_OUT=$(SPARE_REACH_FOLDER)/$(1)_$(SPARE_REACH_VARIANT).txt \
  $(OPENROAD_SCRIPT) flow/scripts/spare_reach.tcl > $(SPARE_REACH_FOLDER)/$(1)_$(SPARE_REACH_VARIANT).log 2>&1 \
  || status=1; \
grep -E "^(FAIL|type|all|reference cells|[a-z0-9]+ +[0-9]+ +[0-9]+ )" \
  $(SPARE_REACH_FOLDER)/$(1)_$(SPARE_REACH_VARIANT).log | sed 's/^/$(1): /';
endef

.PHONY: spare-reach
spare-reach:
	mkdir -p $(SPARE_REACH_FOLDER)
	status=0; \
	$(foreach level,$(SPARE_REACH_LEVELS),$(call spare_reach_level,$(level))) \
	exit $$status
