# Protocol models and reference model

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MURPHI_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) bash model/murphi/run_model.sh
MESSAGES = model/murphi/messages.m
BANK = model/murphi/bank_pipeline.m

.PHONY: model model-tools model-python model-messages model-bank model-variants

model: model-python model-messages model-bank model-variants
	@echo "model: all runs passed"

# install the model checker where it is missing
model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v cc > /dev/null

# reference model tests, and the committed cases against a fresh generation
model-python:
	python3 model/test_model.py
	python3 model/sortie_model.py --seed 1 --out $(MODEL_BUILD)/cases
	diff -q $(MODEL_BUILD)/cases/model_requests.hex tests/cases/model_requests.hex
	diff -q $(MODEL_BUILD)/cases/model_expect.hex tests/cases/model_expect.hex
	diff -q $(MODEL_BUILD)/cases/model_memory.hex tests/cases/model_memory.hex

model-messages: model-tools
	$(MURPHI_RUN) messages $(MESSAGES) pass
	$(MURPHI_RUN) messages_liveness $(MESSAGES) pass TOTAL=4 CHECK_LIVENESS=true

model-bank: model-tools
	$(MURPHI_RUN) bank_pipeline $(BANK) pass
	$(MURPHI_RUN) bank_progress $(BANK) pass TAGS=1 CHECK_PROGRESS=true

# each variant drops one rule and must fail
model-variants: model-tools
	$(MURPHI_RUN) messages_no_port_order $(MESSAGES) 'passed an earlier store|fence done before' PORT_ORDER=false
	$(MURPHI_RUN) messages_no_store_window $(MESSAGES) 'fence done before' STORE_WINDOW=false
	$(MURPHI_RUN) messages_no_fence_hold $(MESSAGES) 'deadlock' FENCE_HOLD=false
	$(MURPHI_RUN) messages_state_at_read $(MESSAGES) 'ownership|probe missed|fence done before' STATE_AT_ACCEPT=false
	$(MURPHI_RUN) messages_two_copies $(MESSAGES) 'acceptance for|one copy' IN_DRAIN_GUARD=false SWEEP_END_AT_ACCEPT=false
	$(MURPHI_RUN) messages_no_arming $(MESSAGES) 'ownership|fence done before' RECORD_ARMING=false
	$(MURPHI_RUN) messages_free_keeps_records $(MESSAGES) 'deadlock' FREE_RELEASES_ALL=false
	$(MURPHI_RUN) bank_no_collision_rule $(BANK) 'read and store write' COLLISION_RULE=false
	$(MURPHI_RUN) bank_no_read_merge $(BANK) 'ownership|data|fence done before' READ_MERGE=false
	$(MURPHI_RUN) bank_no_accept_merge $(BANK) 'ownership|data|fence done before' ACCEPT_MERGE=false
	$(MURPHI_RUN) bank_no_free_merge $(BANK) 'ownership|data|fence done before' FREE_MERGE=false
	$(MURPHI_RUN) bank_sweep_end_at_read $(BANK) 'ownership|fence done before' SWEEP_END_AT_ACCEPT=false
	$(MURPHI_RUN) bank_pick_finishing_line $(BANK) 'ownership|fence done before' PICK_PAST_FINISHING=false
	$(MURPHI_RUN) bank_no_drain_wait $(BANK) 'not done within' TAGS=1 CHECK_PROGRESS=true DRAIN_WAIT=false
	$(MURPHI_RUN) bank_collision_not_refused $(BANK) 'not done within' TAGS=1 CHECK_PROGRESS=true COLLISION_REFUSES=false
