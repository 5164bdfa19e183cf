# hold buffers of every stage in a final database, against a limit; the databases are no prerequisites, so that a
# missing one fails the count instead of starting the flow
HOLD_COUNT_LIMIT ?= 2086

# the eco steps as database:log, taken from the flow's step list where it has one; a step without hold repair
# has no log here, and the last step writes eco.odb
hold_count_fields = $(subst :, ,$(1))
hold_count_log = $(if $(filter hold,$(word 1,$(1))),eco/eco_$(word 1,$(1))_$(word 2,$(1))_$(word 3,$(1)).log,-)
HOLD_COUNT_ECO_STEPS ?= $(if $(ECO_STEPS),$(foreach step,$(ECO_STEPS),$(word 5,$(call hold_count_fields,$(step))):$(call \
  hold_count_log,$(call hold_count_fields,$(step)))) eco/eco.odb:eco/eco.log,eco/eco_func.odb:eco/eco_func.log eco/eco.odb:eco/eco.log)

HOLD_COUNT_RUN = HOLD_COUNT_ECO_STEPS="$(HOLD_COUNT_ECO_STEPS)" $(OPENROAD_RUN) scripts/hold_count.tcl

.PHONY: hold-count hold-count-bad checks-1g-hold-count hold-report-eco hold-report-eco-bad

# $(1) log; the report from its table on, or the log's end where the check stopped before it
define hold_count_show
	if grep -q '^stage ' $(1); then sed -n '/^stage /,$$p' $(1) | grep -v '^\['; else tail -3 $(1); fi
endef

hold-count:
	@mkdir -p $(FLOW_DIR)/report; log=$(FLOW_DIR)/report/hold_count.log; \
	HOLD_COUNT_LIMIT=$(HOLD_COUNT_LIMIT) HOLD_COUNT_DB=$(FLOW_ABS)/final/final.odb $(HOLD_COUNT_RUN) > $$log 2>&1; status=$$?; \
	$(call hold_count_show,$$log); exit $$status

# must fail on the final database against a limit of zero, and on the placed database with the scan order, which
# holds no hold buffer although the stage databases and logs after it record them
hold-count-bad:
	@mkdir -p $(FLOW_DIR)/report; log=$(FLOW_DIR)/report/hold_count_bad_limit.log; \
	if HOLD_COUNT_LIMIT=0 HOLD_COUNT_DB=$(FLOW_ABS)/final/final.odb $(HOLD_COUNT_RUN) \
	  > $$log 2>&1; then echo "hold_count passed with a limit of zero"; exit 1; fi; \
	if [ "$$(grep -c '^hold_count FAIL' $$log)" != 1 ] || ! grep -q '^hold_count FAIL .* over the limit of 0$$' $$log; then \
	  $(call hold_count_show,$$log); exit 1; fi; \
	grep -h '^hold_count FAIL' $$log; \
	log=$(FLOW_DIR)/report/hold_count_bad_none.log; \
	if HOLD_COUNT_LIMIT=1000000 HOLD_COUNT_DB=$(FLOW_ABS)/scan_order/scan_order.odb \
	  $(HOLD_COUNT_RUN) > $$log 2>&1; then \
	  echo "hold_count passed on a database without hold buffers"; exit 1; fi; \
	if ! grep -q '^hold_count FAIL .* hold buffers in .* are missing from scan_order.odb$$' $$log; then \
	  $(call hold_count_show,$$log); exit 1; fi; \
	grep -h -e '^hold buffers in' -e '^hold_count FAIL' $$log

# the 1.0 GHz revision: the base's stages, then its rounds
checks-1g-hold-count:
	@mkdir -p $(ECO_DIR); log=$(ECO_DIR)/hold_count.log; \
	HOLD_COUNT_LIMIT=$(HOLD_COUNT_LIMIT) HOLD_COUNT_DB=$(ECO_ABS)/final/final.odb HOLD_COUNT_ECO_DIR=$(ECO_ABS) HOLD_COUNT_ECO_ROUNDS="$(ECO_ROUNDS)" \
	  $(HOLD_COUNT_RUN) > $$log 2>&1; status=$$?; \
	$(call hold_count_show,$$log); exit $$status

# hold buffers of the eco's steps by endpoint class, timed on the routed parasitics as each step was, with both
# corners in one session where the flow's step list has no corner
HOLD_REPORT_ECO_STEPS ?= $(if $(ECO_STEPS),$(foreach step,$(filter hold:%,$(ECO_STEPS)),$(word 2,$(call \
  hold_count_fields,$(step))):$(word 3,$(call hold_count_fields,$(step)))) scan:SS,func:both scan:both)

hold-report-eco:
	@mkdir -p $(FLOW_DIR)/report; for step in $(HOLD_REPORT_ECO_STEPS); do mode=$${step%:*}; corner=$${step#*:}; \
	  log=$(FLOW_DIR)/report/hold_buffers_eco_$${mode}_$$corner.log; \
	  if [ $$corner = both ]; then unset FLOW_CORNER; else export FLOW_CORNER=$$corner; fi; \
	  HOLD_STAGE=eco HOLD_MODE=$$mode $(OPENROAD_RUN) scripts/hold_buffers.tcl > $$log 2>&1 \
	    || { tail -3 $$log; exit 1; }; \
	  sed -n '/^hold buffers/,/^shift clocks/p;/^input ports/,/^end of input ports/p' $$log; echo; done

# must fail on the routed database read as its own repair, since the endpoints below the margin are then
# behind no buffer
hold-report-eco-bad:
	@mkdir -p $(FLOW_DIR)/report; log=$(FLOW_DIR)/report/hold_buffers_eco_bad.log; \
	step=$(firstword $(HOLD_REPORT_ECO_STEPS)); mode=$${step%:*}; corner=$${step#*:}; \
	if [ $$corner = both ]; then unset FLOW_CORNER; else export FLOW_CORNER=$$corner; fi; \
	if HOLD_STAGE=eco HOLD_MODE=$$mode HOLD_BASE_DB=$(FLOW_ABS)/detail_route/detail_route.odb \
	  HOLD_DB=$(FLOW_ABS)/detail_route/detail_route.odb $(OPENROAD_RUN) scripts/hold_buffers.tcl > $$log 2>&1; then \
	  echo "classified the routed database against itself"; exit 1; \
	elif grep -q '^Error: .*has no hold buffers that .* lacks, yet [1-9][0-9]* *endpoints are below the margin' $$log; then \
	  grep -h '^Error' $$log; else tail -3 $$log; exit 1; fi
