# metal-only eco on spare cells, and its trial on the test change of tests/cases/metal_eco
METAL_ECO_DIR ?= $(BUILD)/metal_eco
METAL_ECO_ABS = $(abspath $(METAL_ECO_DIR))
METAL_ECO_START ?= $(FLOW_DIR)/final/final.odb
METAL_ECO_CHANGES ?= tests/cases/metal_eco/relock.tcl
METAL_ECO_PATCH ?= tests/cases/metal_eco/relock.patch
METAL_ECO_CONFIG ?= signoff/batam_pcs_metal_trial.toml
METAL_ECO_SIGNOFF ?= $(BUILD)/signoff/metal_trial
METAL_ECO_BAD_REFERENCE ?= $(FLOW_DIR)/leakage/leakage.odb
METAL_ECO_RUN = $(FLOW_ENV) openroad -exit -no_init -threads $(FLOW_THREADS)
METAL_ECO_STAGE = $(METAL_ECO_DIR)/metal_eco/metal_eco

.PHONY: metal-eco metal-eco-synth metal-eco-trial metal-eco-layout metal-eco-bad METAL_ECO_FORCE

# the start database is copied, never written; it is no prerequisite, so that a missing one stops the stage
# instead of starting the flow, and the copy is renewed only when it differs
$(METAL_ECO_DIR)/start/start.odb: METAL_ECO_FORCE
	@test -f $(METAL_ECO_START) || { echo "$(METAL_ECO_START) is missing"; exit 1; }
	mkdir -p $(@D) && { cmp -s $(METAL_ECO_START) $@ || cp $(METAL_ECO_START) $@; }

METAL_ECO_FORCE:

$(METAL_ECO_STAGE).odb: $(METAL_ECO_DIR)/start/start.odb $(METAL_ECO_CHANGES) eco/metal.tcl eco/changes.tcl \
  $(FLOW_TCL_COMMON)
	$(call flow_stage,$@,$^,METAL_ECO_INPUT=$(METAL_ECO_ABS)/start/start.odb \
	  METAL_ECO_CHANGES=$(abspath $(METAL_ECO_CHANGES)) METAL_ECO_OUTPUT=$(abspath $(METAL_ECO_STAGE)) \
	  METAL_ECO_REPORT=$(abspath $(METAL_ECO_STAGE)).txt \
	  $(METAL_ECO_RUN) -log $(METAL_ECO_STAGE).log eco/metal.tcl)

# the gds by the flow's own target, with the eco as its stage
metal-eco: $(METAL_ECO_STAGE).odb
	$(MAKE) --no-print-directory gds FLOW_DIR=$(METAL_ECO_DIR) HANDOFF_STAGE=metal_eco METAL_ECO_START=$(METAL_ECO_START) \
	  && cat $(METAL_ECO_STAGE).txt

# the test change's rtl: a patched copy, synthesised as the flow's synth target does, and a design.json that names it
$(METAL_ECO_DIR)/rtl/patched: $(sort $(wildcard rtl/*.v)) $(METAL_ECO_PATCH)
	rm -rf $(@D) && mkdir -p $(@D) && cp $(sort $(wildcard rtl/*.v)) $(@D)/ \
	  && patch --batch --forward --no-backup-if-mismatch -p1 -d $(METAL_ECO_DIR) -i $(abspath $(METAL_ECO_PATCH)) \
	  && touch $@

# a target of its own name, since the flow's synth target owns the netlist's path in the sub-make
metal-eco-synth: $(METAL_ECO_DIR)/rtl/patched
	$(MAKE) --no-print-directory synth FLOW_DIR=$(METAL_ECO_DIR)/synth FLOW_RTL="$$(echo $(METAL_ECO_DIR)/rtl/*.v)"

$(METAL_ECO_DIR)/design.json: design.json $(METAL_ECO_DIR)/rtl/patched
	python3 -c 'import filecmp, json, os, sys; design = json.load(open(sys.argv[1])); \
	  copies = [os.path.join(sys.argv[2], os.path.basename(name)) for name in design["files"]]; \
	  design["files"] = [copy if not filecmp.cmp(name, copy, shallow=False) else name \
	    for name, copy in zip(design["files"], copies)]; \
	  changed = [name for name in design["files"] if name.startswith(sys.argv[2])]; \
	  changed or sys.exit("the patch changes no file that design.json names"); \
	  json.dump(design, open(sys.argv[3], "w"), indent=2); print("design.json with", *changed)' \
	  design.json $(METAL_ECO_DIR)/rtl $@

# frozen, equiv and rtl on the trial; each of the three must pass
metal-eco-trial: metal-eco metal-eco-synth $(METAL_ECO_DIR)/design.json
	mkdir -p $(dir $(METAL_ECO_SIGNOFF))
	signoff run $(METAL_ECO_CONFIG) -j $(JOBS) -D start=$(METAL_ECO_DIR)/start/start.odb -D trial=$(METAL_ECO_DIR) \
	  --only frozen,equiv,rtl --out $(METAL_ECO_SIGNOFF) 2>&1 | tee $(METAL_ECO_SIGNOFF).log
	tail -n 1 $(METAL_ECO_SIGNOFF).log | grep -q -E '^SIGNOFF (PASS|PARTIAL)' \
	  && python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    failed = [name for name in ("frozen", "equiv", "rtl") if checks.get(name, {}).get("status") != "pass"]; \
	    failed and sys.exit("metal-eco-trial: not passed: " + " ".join(failed)); print("metal-eco-trial: frozen, equiv and rtl passed")' \
	    $(METAL_ECO_SIGNOFF)/report.json

# routing, lvs and drc of the changed layout, each of which must pass; the routing check finds the spacing that the
# router cannot see against the obstructions that stand in for the other nets' wires
METAL_ECO_LAYOUT_SIGNOFF ?= $(BUILD)/signoff/metal_layout
metal-eco-layout: metal-eco
	mkdir -p $(dir $(METAL_ECO_LAYOUT_SIGNOFF))
	signoff run $(METAL_ECO_CONFIG) -j $(JOBS) -D start=$(METAL_ECO_DIR)/start/start.odb -D trial=$(METAL_ECO_DIR) \
	  --only routing,lvs,drc --out $(METAL_ECO_LAYOUT_SIGNOFF) 2>&1 | tee $(METAL_ECO_LAYOUT_SIGNOFF).log
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	  failed = [name for name in ("routing", "lvs", "drc") if checks.get(name, {}).get("status") != "pass"]; \
	  failed and sys.exit("metal-eco-layout: not passed: " + " ".join(failed)); print("metal-eco-layout: routing, lvs and drc passed")' \
	  $(METAL_ECO_LAYOUT_SIGNOFF)/report.json

# the metal-only check must fail against a reference whose cells differ, such as the routed database before fill
metal-eco-bad: $(METAL_ECO_DIR)/start/start.odb
	@mkdir -p $(METAL_ECO_DIR)/bad; log=$(METAL_ECO_DIR)/bad/metal_eco.log; \
	if METAL_ECO_INPUT=$(METAL_ECO_ABS)/start/start.odb METAL_ECO_REFERENCE=$(abspath $(METAL_ECO_BAD_REFERENCE)) \
	  METAL_ECO_CHANGES=$(abspath $(METAL_ECO_CHANGES)) METAL_ECO_OUTPUT=$(METAL_ECO_ABS)/bad/metal_eco \
	  METAL_ECO_REPORT=$(METAL_ECO_ABS)/bad/metal_eco.txt $(METAL_ECO_RUN) eco/metal.tcl > $$log 2>&1; then \
	  echo "the metal-only check passed against $(METAL_ECO_BAD_REFERENCE)"; exit 1; \
	elif grep -q 'metal-only check after the edits: [0-9]* cells differ' $$log; then \
	  grep -m 3 -E '^metal eco: (added|removed|moved|master)' $$log; grep -h '^Error' $$log; \
	else tail -3 $$log; exit 1; fi
