# Protocol models

MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 2
MODEL_CHECK = bash model/check.sh --build $(MODEL_BUILD) --threads $(MODEL_THREADS)

.PHONY: model model-design model-broken

# keep to the thread budget under make -j
.NOTPARALLEL: model

model: model-design model-broken
	@echo "model: every check passed"

model-design:
	$(MODEL_CHECK) --name ctx_pipe model/ctx_pipe.m
	$(MODEL_CHECK) --name exchange model/exchange.m

# Each variant switches one rule off and must fail on the property that the
# rule protects.
model-broken:
	$(MODEL_CHECK) --name ctx_pipe_no_one_writer --set ONE_WRITER=false \
	  --expect "a write landed before an earlier write to its address" model/ctx_pipe.m
	$(MODEL_CHECK) --name ctx_pipe_no_forward --set FORWARD=false \
	  --expect "operation read a stale context" model/ctx_pipe.m
	$(MODEL_CHECK) --name ctx_pipe_no_reserve --set RESERVE_EVENT=false \
	  --expect "event dropped at a full queue" model/ctx_pipe.m
	$(MODEL_CHECK) --name exchange_free_at_discard --set KEEP_SLOT=false \
	  --expect "LOOKUP result for a slot that does not expect it" model/exchange.m
	$(MODEL_CHECK) --name exchange_no_flush --set FLUSH_AT_FALL=false \
	  --expect "LOOKUP result for a slot that does not expect it" model/exchange.m
	$(MODEL_CHECK) --name exchange_keep_stale_account --set DROP_STALE_ACCOUNT=false \
	  --expect "bytes of an earlier arming credited to a new arming" model/exchange.m
	$(MODEL_CHECK) --name exchange_done_during_egress --set DONE_AFTER_EGRESS=false \
	  --expect "ABORTED only after the last ACCOUNT of the exchange" model/exchange.m
	$(MODEL_CHECK) --name exchange_done_overtakes --set DONE_AFTER_QUEUES=false \
	  --expect "ABORTED only after the last ACCOUNT of the exchange" model/exchange.m
	$(MODEL_CHECK) --name exchange_sweep_not_pending --set SWEEP_PENDING=false \
	  --expect "no ERROR from a frame that an ABORT ended" model/exchange.m
