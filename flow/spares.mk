# spare cells from placement to both final databases; the databases are no prerequisites, so that a missing one
# fails the check instead of starting the flow
SPARE_PLACE_ODB ?= $(FLOW_DIR)/place/place.odb
SPARE_FINAL_ODB ?= $(FLOW_DIR)/final/final.odb
SPARE_FINAL_1G_ODB ?= $(ECO_DIR)/final/final.odb
SPARE_CHECK_DIR ?= $(FLOW_DIR)/spare_check
SPARE_CHECK_RUN = SPARE_CHECK_PLACE=$(SPARE_PLACE_ODB) $(OPENROAD_RUN) scripts/spare_check.tcl

.PHONY: spare-check spare-check-bad

# $(1) log; the report, or the log's end where the check stopped before it
define spare_check_show
	if grep -q '^spares in' $(1); then sed -n '/^spares in/,$$p' $(1) | grep -v '^\['; else tail -3 $(1); fi
endef

spare-check:
	@mkdir -p $(SPARE_CHECK_DIR); log=$(SPARE_CHECK_DIR)/spare_check.log; \
	SPARE_CHECK_FINALS="$(SPARE_FINAL_ODB) $(SPARE_FINAL_1G_ODB)" $(SPARE_CHECK_RUN) > $$log 2>&1; status=$$?; \
	$(call spare_check_show,$$log); exit $$status

# broken copies of the base's final database, and the same database against a reach of 1 um; each must fail
# with its own line, which the unbroken database must not give
spare-check-bad:
	@folder=$(abspath $(SPARE_CHECK_DIR))/faults; mkdir -p $$folder; \
	SPARE_FAULT_SOURCE=$(abspath $(SPARE_FINAL_ODB)) SPARE_FAULT_DIR=$$folder $(OPENROAD_RUN) tests/cases/spare_faults.tcl \
	  > $$folder/faults.log 2>&1 || { tail -3 $$folder/faults.log; exit 1; }; \
	SPARE_CHECK_FINALS=$(SPARE_FINAL_ODB) $(SPARE_CHECK_RUN) > $$folder/unbroken.log 2>&1; \
	status=0; \
	expect() { log=$$folder/$$1.log; \
	  if SPARE_CHECK_FINALS=$$2 SPARE_CHECK_REACH=$$3 $(SPARE_CHECK_RUN) > $$log 2>&1; then \
	    echo "spare_check passed on $$1"; status=1; \
	  elif ! grep -q "^spare_check FAIL .*$$4" $$log; then \
	    echo "spare_check gave no line for $$1"; $(call spare_check_show,$$log); status=1; \
	  elif grep -q "^spare_check FAIL .*$$4" $$folder/unbroken.log; then \
	    echo "spare_check gives the line for $$1 on the unbroken database too"; status=1; \
	  else echo "$$1: $$(grep -m 1 "^spare_check FAIL .*$$4" $$log)"; fi; }; \
	expect moved $$folder/moved.odb "" 'spare_00_nand2_0 is at ([0-9.,]*) [A-Z0-9]*, in '; \
	expect rewired $$folder/rewired.odb "" 'spare_01_xor2/A is on [^,]*, expected spare_01_low$$'; \
	expect removed $$folder/removed.odb "" 'spare_02 lacks its inv_1 '; \
	expect swapped $$folder/swapped.odb "" 'spare_03_nand2_1 is [A-Za-z0-9_]*, expected NAND2x1_'; \
	expect untouched $$folder/untouched.odb "" 'spare_04_xor2 is not dont_touch$$'; \
	expect reach $(SPARE_FINAL_ODB) 1 'registers are farther than 1.0 um from a cluster centre'; \
	exit $$status
