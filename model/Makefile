# Protocol models

SHELL   := /bin/bash
BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      := gcc
THREADS ?= 4
LIMIT   ?= 300
MEMORY  ?= 4000000

MODELS := link packer packer_rtl packer_rtl_3q

# options per model, the packer models have an idle clock so only liveness finds deadlock
RUMUR_link          := --threads $(THREADS) --value-type int16_t --colour off
RUMUR_packer        := $(RUMUR_link) --deadlock-detection off
RUMUR_packer_rtl    := $(RUMUR_packer)
RUMUR_packer_rtl_3q := $(RUMUR_packer)

# the three-queue run checks safety only, because its liveness proof runs past the limit
SOURCE_packer_rtl_3q := packer_rtl.m
EDIT_packer_rtl_3q   := s/^  QUEUES: 2;/  QUEUES: 3;/; /^liveness/,$$d

# rules that a model showed to be needed, each turned off in turn, and two sizes it needs
FINDINGS := link:CONTROL_EXEMPT link:REBUILD_TRAILER link:RESEND_FOLLOWS_ACK \
            link:DUPLICATE_SILENT link:RETURN_DUPLICATE_SILENT link:return_window \
            packer:FLUSH_WAITS_FOR_START packer:CONTINUE_FROM_OP \
            packer_rtl:PARK_BEHIND_PACKET packer_rtl:HOLD_AFTER_ACTIVE \
            packer_rtl:READ_WAITS_FOR_FLUSH packer_rtl:DEFER_BUSY_FLUSH packer_rtl:short_packets \
            packer_rtl_3q:FLUSH_READ_DISPLACES
EDIT_return_window  := s/^  RET_WINDOW: 2;/  RET_WINDOW: 3;/
EDIT_short_packets  := s/^  MIN_LENGTH: 5;/  MIN_LENGTH: 4;/

# planted bugs: the egress replay timer never fires, an ACK taken during a replay moves the
# pointer to the last packet it covers or past the first it leaves, the read forward is removed
PLANTED := link:timer link:resume_covered link:skip_uncovered packer:forward packer_rtl:forward
EDIT_timer   := s/^  tx_base != tx_next$$/  false/
EDIT_resume_covered := s/^    tx_resend := (tx_base + advance) % SPAN;/    tx_resend := (tx_base + advance + SPAN - 1) % SPAN;/
EDIT_skip_uncovered := s/^    tx_resend := (tx_base + advance) % SPAN;/    tx_resend := (tx_base + advance + 1) % SPAN;/
EDIT_forward := s/^  FORWARD_FROM_WRITEBACK: true;/  FORWARD_FROM_WRITEBACK: false;/

.PHONY: model $(MODELS) planted findings clean

model: $(MODELS)

$(MODELS):
	@command -v $(RUMUR) >/dev/null || { echo "model $@: FAIL (rumur not found)"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "model $@: generating and compiling the verifier"
	sed -e '$(EDIT_$@)' $(or $(SOURCE_$@),$@.m) > $(BUILD)/$@.m
	$(RUMUR) $(RUMUR_$@) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking, at most $(LIMIT) s"
	@start=$$(date +%s); \
	  ( ulimit -v $(MEMORY); timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 ); status=$$?; \
	  echo "model $@: $$(grep -E 'states, .* rules fired' $(BUILD)/$@.log) wall $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 124 ]; then echo "model $@: FAIL (time-out)"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	    grep -A3 'error trace for' $(BUILD)/$@.log; echo "model $@: FAIL (see $(BUILD)/$@.log)"; exit 1; fi; \
	  echo "model $@: PASS"

# check that each model fails with its planted bug
planted:
	@command -v $(RUMUR) >/dev/null || { echo "model $@: FAIL (rumur not found)"; exit 1; }
	@mkdir -p $(BUILD)
	@failed=0; $(foreach item,$(PLANTED),$(call variant,$(item),planted)) exit $$failed

# check that each model fails with each needed rule turned off
findings:
	@command -v $(RUMUR) >/dev/null || { echo "model $@: FAIL (rumur not found)"; exit 1; }
	@mkdir -p $(BUILD)
	@failed=0; $(foreach item,$(FINDINGS),$(call variant,$(item),finding)) exit $$failed

# build a changed copy of a model and expect the checker to report an error
model_of = $(word 1,$(subst :, ,$(1)))
change_of = $(word 2,$(subst :, ,$(1)))
edit_of = $(or $(EDIT_$(1)),s/^  $(1): true;/  $(1): false;/)
variant = \
	name=$(call model_of,$(1))-$$(echo $(2)-$(call change_of,$(1)) | tr A-Z_ a-z-); \
	source=$(or $(SOURCE_$(call model_of,$(1))),$(call model_of,$(1)).m); \
	sed -e '$(EDIT_$(call model_of,$(1)))' $$source > $(BUILD)/$$name.base.m; \
	sed -e '$(call edit_of,$(call change_of,$(1)))' $(BUILD)/$$name.base.m > $(BUILD)/$$name.m; \
	if cmp -s $(BUILD)/$$name.base.m $(BUILD)/$$name.m; then \
	  echo "model $$name: FAIL (the change did not apply)"; failed=1; \
	elif ! { $(RUMUR) $(RUMUR_$(call model_of,$(1))) --output $(BUILD)/$$name.c $(BUILD)/$$name.m && \
	         $(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread; }; then \
	  echo "model $$name: FAIL (build)"; failed=1; \
	else \
	  echo "model $$name: checking, at most $(LIMIT) s"; \
	  ( ulimit -v $(MEMORY); timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 ); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $(BUILD)/$$name.log; then \
	    echo "model $$name: PASS, the error is found: $$(grep -m1 -o -E 'liveness property .* violated|invariant .* failed|Assertion failed.*|read of undefined.*' $(BUILD)/$$name.log | sed 's/^Assertion failed: [^ ]* /Assertion failed: /')"; \
	  else echo "model $$name: FAIL (status $$status, the error went unseen)"; failed=1; fi; \
	fi;

clean:
	rm -rf $(BUILD)
