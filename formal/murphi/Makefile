SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../../build/murphi

MODELS := training deskew

.PHONY: all mutants clean force

all: $(MODELS:%=run-%)

# a run fails on any error, an unhit cover, a missing tool or the time limit
run-%: %.m force
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s.%N); \
	status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	states=$$(awk '/^[ \t]+[0-9]+ states,/ { print $$1; exit }' $(BUILD)/$*.log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  tail -n 60 $(BUILD)/$*.log; \
	  echo "$*: FAIL (exit $$status, $$seconds s, log $(BUILD)/$*.log)"; \
	  exit 1; \
	fi; \
	echo "$*: pass, $$states states, $$seconds s"

# each variant breaks one rule and must be caught
define mutant
	@mkdir -p $(BUILD)
	sed -e '$(3)' $(1).m > $(BUILD)/$(2).m
	@! cmp -s $(1).m $(BUILD)/$(2).m || { echo "$(2): edit matched nothing"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $(BUILD)/$(2).log; then \
	  echo "$(2): caught, $$(grep -E '^\s+(Assertion failed|invariant|liveness)' $(BUILD)/$(2).log | head -1 | sed 's/^\s*//')"; \
	else \
	  echo "$(2): NOT caught (exit $$status)"; \
	  exit 1; \
	fi
endef

mutants:
	$(call mutant,training,training_early_drain_end,s/^  & forall l : lane_t do !partner\[l\].valid & channel\[l\].fill = 0 end$$//)
	$(call mutant,training,training_tie_later,s/if score < best_score\[l\] then/if score <= best_score[l] then/)
	$(call mutant,deskew,deskew_bypass_with_entries,s/^  if lane\[v\].memory_fill = 0 then$$/  if true then/)
	$(call mutant,deskew,deskew_bypass_past_read,s/^  if lane\[v\].read_pending then$$/  if lane[v].read_pending \& lane[v].memory_fill > 0 then/)
	$(call mutant,deskew,deskew_read_room_one_word,s/lane\[v\].read_pairs.count <= PAIR_WORDS - 2;/lane[v].read_pairs.count <= PAIR_WORDS - 1;/)
	$(call mutant,deskew,deskew_false_lock_writes,s/^        hit\[v\] := marker\[v\] & position(v) = lane\[v\].boundary;$$/        hit[v] := marker[v];/)
	$(call mutant,deskew,deskew_searcher_kept_at_lock,s/^            searcher := LANES;$$//)
	$(call mutant,deskew,deskew_searcher_freed_at_commit,s/^            lane\[v\].source := MARKER;$$/&\n            searcher := LANES;/)

force:

clean:
	rm -rf $(BUILD)
