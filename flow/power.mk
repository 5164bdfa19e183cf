POWER_DIR ?= $(BUILD)/power
POWER_LIMITS := signoff/batam_pcs.limits.toml
POWER_SIGNOFF ?= $(BUILD)/signoff/batam_pcs
POWER_SIGNOFF_1G ?= $(BUILD)/signoff_1g/final
POWER_TABLE ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_TABLE_1G ?= $(POWER_SIGNOFF_1G)/power/instances.tsv
POWER_DB ?= $(FLOW_DIR)/final/final.odb
POWER_DB_1G ?= $(ECO_DIR)/final/final.odb
POWER_CASES := tests/cases/power

.PHONY: power-groups power-groups-bad

# the databases and tables are read where they lie and never remade from here, since a stale stamp would
# start the flow or sign-off again; a missing file fails in the scripts
power-groups:
	set -eo pipefail
	mkdir -p $(POWER_DIR)
	for revision in 960 1g; do
	  if [ $$revision = 960 ]; then
	    database=$(POWER_DB); table=$(POWER_TABLE); report=$(POWER_SIGNOFF)/report.json; title="960 MHz"
	  else
	    database=$(POWER_DB_1G); table=$(POWER_TABLE_1G); report=$(POWER_SIGNOFF_1G)/report.json; title="1.0 GHz"
	  fi
	  POWER_DB=$$database POWER_OUTPUT=$(POWER_DIR)/kinds_$$revision.tsv \
	    POWER_HOLD_BASE_DB=$(FLOW_DIR)/scan_order/scan_order.odb POWER_HOLD_DB=$(FLOW_DIR)/hold/hold.odb \
	    openroad -exit -no_init -threads 1 scripts/power_groups.tcl > $(POWER_DIR)/kinds_$$revision.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/kinds_$$revision.log; exit 1; }
	  tail -1 $(POWER_DIR)/kinds_$$revision.log
	  python3 scripts/power_groups.py $$table --kinds $(POWER_DIR)/kinds_$$revision.tsv --report $$report \
	    --limits $(POWER_LIMITS) --title "$$title" | tee $(POWER_DIR)/groups_$$revision.txt
	done

# the table check must pass on the small good table and fail on each bad one with its own message
power-groups-bad:
	set -e
	mkdir -p $(POWER_DIR)
	python3 scripts/power_groups.py $(POWER_CASES)/good.tsv --kinds $(POWER_CASES)/kinds.tsv > $(POWER_DIR)/good.log
	for case in unparsed_line:'unparsed line, 1 columns' unknown_cell:'cell fakecell_dual_port fits no group' \
	  missing_column:'header .* expected' total_off:'input12 internal, switching and leakage add to'; do
	  name=$${case%%:*}
	  if python3 scripts/power_groups.py $(POWER_CASES)/$$name.tsv --kinds $(POWER_CASES)/kinds.tsv \
	    > $(POWER_DIR)/$$name.log 2>&1; then echo "power_groups passed on $$name.tsv"; exit 1; fi
	  grep "power_groups: FAIL .*$${case#*:}" $(POWER_DIR)/$$name.log
	done

# the workload on the final netlist, traced and timed by the project's own scripts, for the whole run and for
# the cycles after STATUS first shows every lane locked
POWER_NETLIST ?= $(FLOW_DIR)/final/final.v
POWER_NETLIST_1G ?= $(ECO_DIR)/final/final.v
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/SS.spef
POWER_SPEF_1G ?= $(POWER_SIGNOFF_1G)/parasitics/SS.spef
POWER_REVISIONS ?= 960 1g

.PHONY: power-locked

power-locked:
	set -eo pipefail
	mkdir -p $(POWER_DIR)
	for revision in $(POWER_REVISIONS); do
	  if [ $$revision = 960 ]; then
	    database=$(POWER_DB); netlist=$(POWER_NETLIST); spef=$(POWER_SPEF); report=$(POWER_SIGNOFF)/report.json; period=$(PERIOD_NS)
	  else
	    database=$(POWER_DB_1G); netlist=$(POWER_NETLIST_1G); spef=$(POWER_SPEF_1G); report=$(POWER_SIGNOFF_1G)/report.json; period=1.0
	  fi
	  POWER_DB=$$database POWER_OUTPUT=$(POWER_DIR)/kinds_$$revision.tsv \
	    POWER_HOLD_BASE_DB=$(FLOW_DIR)/scan_order/scan_order.odb POWER_HOLD_DB=$(FLOW_DIR)/hold/hold.odb \
	    openroad -exit -no_init -threads 1 scripts/power_groups.tcl > $(POWER_DIR)/kinds_$$revision.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/kinds_$$revision.log; exit 1; }
	  signoff_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $$report)
	  $(FLOW_ENV) python3 scripts/locked_power.py --netlist $$netlist --db $$database --spef $$spef \
	    --kinds $(POWER_DIR)/kinds_$$revision.tsv --period-ns $$period --signoff-mw $$signoff_mw \
	    --out $(POWER_DIR)/locked_$$revision | tee $(POWER_DIR)/locked_$$revision.txt
	done

# the trace rewrite must fail on a change it cannot parse and on a window that opens after the trace ends
.PHONY: power-locked-bad

power-locked-bad:
	set -e
	mkdir -p $(POWER_DIR)
	python3 scripts/power_vcd.py $(POWER_CASES)/trace.vcd $(POWER_DIR)/trace_good.vcd --netlist $(POWER_CASES)/netlist.v \
	  --scope power_trace.tb.dut --start-ns 1.2
	for case in "trace_unparsed.vcd:unparsed line: q7" "trace.vcd --start-ns 5:ends at 2000, before the start 5000"; do
	  arguments=$${case%%:*}
	  if python3 scripts/power_vcd.py $(POWER_CASES)/$$arguments $(POWER_DIR)/trace_bad.vcd --netlist $(POWER_CASES)/netlist.v \
	    --scope power_trace.tb.dut > $(POWER_DIR)/trace_bad.log 2>&1; then echo "power_vcd passed on $$arguments"; exit 1; fi
	  grep "power_vcd: FAIL .*$${case#*:}" $(POWER_DIR)/trace_bad.log
	done
