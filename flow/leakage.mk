# lvt logic to rvt where the slow corner leaves room at 1000 ps, on the routed database; the routing stays as
# it is, since every pair swapped has the same footprint. The margins are set in flow/leakage.tcl, so that a
# change of them reaches the stage's hash.
.PHONY: leakage

leakage: $(FLOW_DIR)/leakage/leakage.odb

$(FLOW_DIR)/leakage/leakage.odb: $(FLOW_DIR)/eco/eco.odb flow/leakage.tcl flow/extract.tcl eco/timing.tcl \
  constraints/scan.sdc $(FLOW_TCL_COMMON)
	$(call flow_stage,$@,$^,$(OPENROAD_RUN) -log $(FLOW_DIR)/leakage/leakage.log flow/leakage.tcl)
