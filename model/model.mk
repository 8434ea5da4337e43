MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# variants put back a rule that the models showed to be wrong, and must fail
# with the counterexample named here
MODEL_VARIANTS := lookup fetch drain queue sweep flush early-aw per-line bypass

variant_lookup_model := msg
variant_lookup_edit := -e 's/^\(  WRITE_LOOKUP_AT_ALLOCATION:\) false;/\1 true;/'
variant_lookup_expect := deadlock

variant_fetch_model := msg
variant_fetch_edit := -e 's/^\(  RMW_FETCH_UNORDERED:\) false;/\1 true;/'
variant_fetch_expect := merge decodes data against check bytes of other data

variant_drain_model := msg
variant_drain_edit := -e 's/^\(  DRAIN_STOPS_READS:\) false;/\1 true;/'
variant_drain_expect := deadlock

variant_queue_model := msg
variant_queue_edit := -e 's/^\(  SHARED_QUEUE:\) false;/\1 true;/' -e 's/^\(  WRITES:\) 2;/\1 1;/'
variant_queue_expect := deadlock

variant_sweep_model := msg
variant_sweep_edit := -e 's/^\(  SWEEP_MERGE_ANY_ORDER:\) false;/\1 true;/'
variant_sweep_expect := check bytes agree with data at quiescence

variant_flush_model := msg
variant_flush_edit := -e 's/^\(  DISABLE_WITHOUT_FLUSH:\) false;/\1 true;/'
variant_flush_expect := write into the carve-out of a disabled region

variant_early-aw_model := msg
variant_early-aw_edit := -e 's/^\(  EARLY_AW:\) false;/\1 true;/' -e 's/^\(ruleset p: piece_t; kind: 0\.\.\)3 do/\12 do/'
variant_early-aw_expect := deadlock

variant_per-line_model := pipe
variant_per-line_edit := -e 's/^\(  LOOKUP_PER_LINE:\) false;/\1 true;/'
variant_per-line_expect := piece uses an evicted line

variant_bypass_model := pipe
variant_bypass_edit := -e 's/^\(  BYPASS:\) 2;/\1 1;/'
variant_bypass_expect := one way for each line

.PHONY: model model-msg model-pipe model-variants $(addprefix model-variant-,$(MODEL_VARIANTS))

model: model-msg model-pipe model-variants

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/msg.m $(MODEL_BUILD)/pipe.m: $(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model-msg model-pipe: model-%: $(MODEL_BUILD)/%.run
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A 3 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"

define model_variant
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$(variant_$(1)_model).m | $(MODEL_BUILD)
	sed $(variant_$(1)_edit) $$< > $$@
	@if cmp -s $$< $$@; then echo "variant $(1): edit matched nothing"; rm -f $$@; exit 1; fi

model-variant-$(1): $(MODEL_BUILD)/$(1).run
	@status=0; timeout $(MODEL_SECONDS) $$< > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 1 ] && grep -q '$(variant_$(1)_expect)' $(MODEL_BUILD)/$(1).log; then \
	  echo "variant $(1): counterexample found ($(variant_$(1)_expect))"; \
	else echo "variant $(1): FAIL, no counterexample (exit $$$$status)"; exit 1; fi
endef

$(foreach variant,$(MODEL_VARIANTS),$(eval $(call model_variant,$(variant))))

model-variants: $(addprefix model-variant-,$(MODEL_VARIANTS))
