# the routed database by default; a stage before the clock tree needs HANDOFF_CLOCK_TREE=0
HANDOFF_STAGE ?= final
HANDOFF_CLOCK_TREE ?= 1
HANDOFF_DIR = $(FLOW_DIR)/$(HANDOFF_STAGE)
HANDOFF_ODB = $(HANDOFF_DIR)/$(HANDOFF_STAGE).odb
HANDOFF_DEF = $(HANDOFF_DIR)/$(HANDOFF_STAGE).def
HANDOFF_GDS = $(HANDOFF_DIR)/$(HANDOFF_STAGE).gds
VIEWS_DIR = $(FLOW_DIR)/views
PYTHON_EXE ?= python3

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_VT_TAGS = $(sort $(patsubst %VT,%,$(ASAP7_USE_VT) $(CLOCK_VT) $(HOLD_VT)))
HANDOFF_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(ASAP7_VT_TAGS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram7_128x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef
HANDOFF_CELL_GDS = $(foreach tag,$(ASAP7_VT_TAGS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/batam_pcs,.lef .v .sdc _scan.sdc _SS.lib _FF.lib _SS.spef _FF.spef)
VIEWS_RUN = HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_CLOCK_TREE=$(HANDOFF_CLOCK_TREE) $(OPENROAD_RUN)

.PHONY: gds views

gds: $(HANDOFF_GDS)

views: $(VIEWS_FILES)

# the stage writes its def with its database
$(HANDOFF_DEF): $(HANDOFF_ODB) ;

# klayout finds the lefs relative to the def's folder
$(HANDOFF_DIR)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(HANDOFF_DEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(HANDOFF_LEFS) --reference-dir $(HANDOFF_DIR)

# the memories have no layout
$(HANDOFF_GDS): $(HANDOFF_DEF) $(HANDOFF_DIR)/klayout.lyt flow/gds.py
	$(call flow_stage,$@,$^,$(FLOW_ENV) $(PYTHON_EXE) flow/gds.py --def $(HANDOFF_DEF) \
	  --lyt $(HANDOFF_DIR)/klayout.lyt --out $@ --log $(HANDOFF_DIR)/gds.log --cells $(HANDOFF_CELL_GDS) \
	  --allow-empty 'fakeram.*')

# one corner a session, each extracting on its own
$(VIEWS_DIR)/batam_pcs_%.lib: $(HANDOFF_ODB) flow/views.tcl $(FLOW_TCL_COMMON)
	@mkdir -p $(VIEWS_DIR)
	$(call flow_stage,$@,$^,VIEWS=timing FLOW_CORNER=$* $(VIEWS_RUN) -log $(VIEWS_DIR)/timing_$*.log flow/views.tcl)

$(VIEWS_DIR)/batam_pcs_%.spef: $(VIEWS_DIR)/batam_pcs_%.lib ;

$(VIEWS_DIR)/batam_pcs.lef: $(HANDOFF_ODB) $(VIEWS_DIR)/batam_pcs_SS.spef flow/views.tcl $(FLOW_TCL_COMMON)
	$(call flow_stage,$@,$^,VIEWS=abstract FLOW_CORNER=SS $(VIEWS_RUN) -log $(VIEWS_DIR)/abstract.log flow/views.tcl)

$(VIEWS_DIR)/batam_pcs.v $(VIEWS_DIR)/batam_pcs.sdc: $(VIEWS_DIR)/batam_pcs.lef ;

$(VIEWS_DIR)/batam_pcs_scan.sdc: $(HANDOFF_ODB) $(VIEWS_DIR)/batam_pcs_SS.spef flow/views.tcl constraints/scan.sdc \
  $(FLOW_TCL_COMMON)
	$(call flow_stage,$@,$^,VIEWS=scan FLOW_CORNER=SS $(VIEWS_RUN) -log $(VIEWS_DIR)/scan_sdc.log flow/views.tcl)

# integration tables of both revisions, from their abstracts and the sign-off runs' timing
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/batam_pcs
HANDOFF_SIGNOFF_1G ?= $(BUILD)/signoff_1g/final
HANDOFF_TABLES = $(BUILD)/handoff_tables

.PHONY: handoff-tables handoff-tables-bad

handoff-tables:
	@mkdir -p doc/generated
	python3 scripts/handoff_tables.py --lef $(VIEWS_DIR)/batam_pcs.lef --signoff $(HANDOFF_SIGNOFF) \
	  --revision "960 MHz" --corners SS TT FF --out doc/generated/batam_pcs_960mhz.rst
	python3 scripts/handoff_tables.py --lef $(ECO_VIEWS_DIR)/batam_pcs.lef --signoff $(HANDOFF_SIGNOFF_1G) \
	  --revision "1.0 GHz" --corners SS TT FF --out doc/generated/batam_pcs_1g.rst

# the generator must pass on the small good case and fail on each bad one with its own message
handoff-tables-bad:
	@mkdir -p $(HANDOFF_TABLES)/cases; cases=tests/cases/handoff
	python3 scripts/handoff_tables.py --lef $$cases/block.lef --signoff $$cases/signoff --revision case \
	  --out $(HANDOFF_TABLES)/cases/good.rst || exit 1
	while IFS=$$'\t' read -r name lef signoff message; do
	  log=$(HANDOFF_TABLES)/cases/$$name.log
	  if python3 scripts/handoff_tables.py --lef $$cases/$$lef --signoff $$cases/$$signoff --revision $$name \
	    --out $(HANDOFF_TABLES)/cases/$$name.rst 2> $$log; then echo "handoff_tables passed on $$name"; exit 1; fi
	  grep -qF "$$message" $$log || { echo "$$name: $$(cat $$log)"; exit 1; }
	done < $$cases/bad_cases.tsv
	echo "handoff_tables failed on every bad case"
