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

# hold cells on the worst setup paths of the eco database, timed on the leakage stage's extraction of it: setup
# at SS one mode and period a session, then hold at FF in each mode with every smaller master in turn; the
# database and parasitics are no prerequisites, so that a missing one fails the report instead of starting the flow
HOLD_PATHS_RUNS = func:1000 func:1041.667 scan:1000 scan:1041.667
HOLD_PATHS_RUN = $(OPENROAD_RUN) scripts/hold_setup_paths.tcl

.PHONY: hold-setup-paths hold-setup-paths-bad

# $(1) file prefix in the report folder, $(2) margin in ps
define hold_paths_sessions
	mkdir -p $(FLOW_DIR)/report; prefix=$(FLOW_ABS)/report/$(1); cells=; trials=; \
	for run in $(HOLD_PATHS_RUNS); do mode=$${run%:*}; period=$${run#*:}; file=$${prefix}_$${mode}_$$period; \
	  HOLD_PATHS_STEP=setup HOLD_PATHS_MODE=$$mode HOLD_PATHS_PERIOD=$$period FLOW_CORNER=SS \
	    HOLD_PATHS_OUTPUT=$$file.cells $(HOLD_PATHS_RUN) > $$file.log 2>&1 || { tail -3 $$file.log; exit 1; }; \
	  cells="$$cells $$file.cells"; done; \
	for mode in func scan; do file=$${prefix}_$${mode}_FF; \
	  HOLD_PATHS_STEP=hold HOLD_PATHS_MODE=$$mode FLOW_CORNER=FF HOLD_PATHS_CELLS="$$cells" \
	    HOLD_PATHS_OUTPUT=$$file.trials $(HOLD_PATHS_RUN) > $$file.log 2>&1 || { tail -3 $$file.log; exit 1; }; \
	  trials="$$trials $$file.trials"; done; \
	HOLD_PATHS_STEP=verdict HOLD_PATHS_MARGIN=$(2) HOLD_PATHS_CELLS="$$cells" HOLD_PATHS_TRIALS="$$trials" \
	  $(HOLD_PATHS_RUN) > $$prefix.log 2>&1
endef

hold-setup-paths:
	@$(call hold_paths_sessions,hold_setup_paths,10); status=$$?; \
	for run in $(HOLD_PATHS_RUNS); do \
	  sed -n '/^setup at SS/p;/^worst [0-9]* setup paths/,$$p' $(FLOW_DIR)/report/hold_setup_paths_$${run%:*}_$${run#*:}.log \
	    | grep -v '^\['; echo; done; \
	if grep -q '^hold cells on the worst' $(FLOW_DIR)/report/hold_setup_paths.log; then \
	  sed -n '/^hold cells on the worst/,$$p' $(FLOW_DIR)/report/hold_setup_paths.log | grep -v '^\['; \
	else tail -3 $(FLOW_DIR)/report/hold_setup_paths.log; fi; exit $$status

# must fail on a copy of the eco database with an HB4xp67 hold cell put in front of the worst setup path's
# endpoint, where hold was met without it, timed on the same extraction
hold-setup-paths-bad:
	@mkdir -p $(FLOW_DIR)/report; fault=$(FLOW_ABS)/report/hold_setup_paths_fault; \
	HOLD_FAULT_SOURCE=$(FLOW_ABS)/eco/eco.odb HOLD_FAULT_SPEF=$(FLOW_ABS)/leakage/eco.spef HOLD_FAULT_OUTPUT=$$fault.odb \
	  FLOW_CORNER=SS $(OPENROAD_RUN) tests/cases/hold_paths_fault.tcl > $$fault.log 2>&1 || { tail -3 $$fault.log; exit 1; }; \
	cp $(FLOW_ABS)/leakage/eco.spef $$fault.spef; sha256sum $$fault.odb | cut -c1-64 > $$fault.spef.source; \
	export HOLD_PATHS_DB=$$fault.odb HOLD_PATHS_SPEF=$$fault.spef; \
	$(call hold_paths_sessions,hold_setup_paths_bad,10); status=$$?; \
	log=$(FLOW_DIR)/report/hold_setup_paths_bad.log; \
	if [ $$status = 0 ]; then echo "hold_setup_paths passed with an unneeded HB4xp67 on the worst setup path"; exit 1; fi; \
	if ! grep -q '^hold_setup_paths FAIL hold999999[0-9]* .* keeps hold above 10 ps as ' $$log; then tail -3 $$log; exit 1; fi; \
	grep -h '^hold_setup_paths FAIL' $$log
