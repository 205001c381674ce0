MODEL_BUILD := build/model
MODEL_RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16
MODEL_CHECKS := swap_protocol remap_bank
MODEL_FAULTS := swap_no_owed_debt swap_two_ack_entries bank_no_write_slot bank_no_forwarding bank_early_notice

.PHONY: model model-unit model-check model-faults model-rumur

model: model-unit model-check model-faults

model-unit:
	python3 -m unittest discover -s tests/model

model-rumur:
	@command -v rumur > /dev/null || { echo "rumur not found, install the rumur package"; exit 1; }

# verifiers
$(MODEL_BUILD)/%.c: model/%.m | model-rumur
	mkdir -p $(@D)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/faults/%.c: $(MODEL_BUILD)/faults/%.m | model-rumur
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# broken variants
$(MODEL_BUILD)/faults/swap_no_owed_debt.m: model/swap_protocol.m
	mkdir -p $(@D)
	sed -e 's/OWED_RULE: true;/OWED_RULE: false;/' -e 's/LOSSES: 1;/LOSSES: 0;/' $< > $@

$(MODEL_BUILD)/faults/swap_two_ack_entries.m: model/swap_protocol.m
	mkdir -p $(@D)
	sed -e 's/ACK_BUFFER: 4;/ACK_BUFFER: 2;/' $< > $@

$(MODEL_BUILD)/faults/bank_no_write_slot.m: model/remap_bank.m
	mkdir -p $(@D)
	sed -e 's/WRITE_SLOT: true;/WRITE_SLOT: false;/' $< > $@

$(MODEL_BUILD)/faults/bank_no_forwarding.m: model/remap_bank.m
	mkdir -p $(@D)
	sed -e 's/FORWARDING: true;/FORWARDING: false;/' $< > $@

$(MODEL_BUILD)/faults/bank_early_notice.m: model/remap_bank.m
	mkdir -p $(@D)
	sed -e 's/NOTICE_STAGE: 2;/NOTICE_STAGE: 1;/' $< > $@

# runs
model-check: $(MODEL_CHECKS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_CHECKS); do \
	  echo "model $$name"; \
	  $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1 || { tail -n 30 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || exit 1; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	done

# each broken variant must fail with a property violation
model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.verifier)
	@for name in $(MODEL_FAULTS); do \
	  echo "fault $$name"; \
	  if $(MODEL_BUILD)/faults/$$name.verifier > $(MODEL_BUILD)/faults/$$name.log 2>&1; then \
	    echo "$$name: no error found"; exit 1; \
	  fi; \
	  grep -q "1 error(s) found" $(MODEL_BUILD)/faults/$$name.log || { tail -n 30 $(MODEL_BUILD)/faults/$$name.log; exit 1; }; \
	  grep -m 1 "^	[A-Za-z]" $(MODEL_BUILD)/faults/$$name.log; \
	done
