.PHONY: model

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur

# run name, model, constant settings, expected outcome (pass, or the message of the expected failure)
bank_pipeline.model := bank_pipeline
bank_pipeline.expect := pass

bank_pipeline_depth2.model := bank_pipeline
bank_pipeline_depth2.set := FORWARD_DEPTH=2
bank_pipeline_depth2.expect := event sees a state that sequential application does not give

# two-handle runs deliver each fragment sent event with its fragment, to stay within five minutes
flush_two_handles_no_ded.model := flush_protocol
flush_two_handles_no_ded.set := DOUBLE_BIT_ERRORS=0 LATE_SENT=0
flush_two_handles_no_ded.expect := pass

flush_one_handle_no_ded.model := flush_protocol
flush_one_handle_no_ded.set := HANDLES=1 FRAGMENTS=2 RESENDS=1 DOUBLE_BIT_ERRORS=0
flush_one_handle_no_ded.expect := pass

# the bank records the epochs that are current when it applies the open, not those of the lane
flush_epoch_at_bank.model := flush_protocol
flush_epoch_at_bank.set := HANDLES=1 DOUBLE_BIT_ERRORS=0
flush_epoch_at_bank.edit := s/word\[h\]\.epoch_target := event\.epoch_target;/word[h].epoch_target := epoch_target;/
flush_epoch_at_bank.expect := deadlock

flush_two_handles.model := flush_protocol
flush_two_handles.set := LATE_SENT=0
flush_two_handles.expect := pass

# without the handle flags a double-bit error can drop a count that nobody releases
flush_two_handles_no_flags.model := flush_protocol
flush_two_handles_no_flags.set := HANDLE_FLAGS=0 LATE_SENT=0
flush_two_handles_no_flags.expect := counts return to zero

flush_one_handle.model := flush_protocol
flush_one_handle.set := HANDLES=1 FRAGMENTS=2 RESENDS=1 OPENS=2
flush_one_handle.expect := pass

# the handle closes at the last ack, before its last fragment sent event
flush_close_on_remote.model := flush_protocol
flush_close_on_remote.set := HANDLES=1 FRAGMENTS=2 RESENDS=1 DOUBLE_BIT_ERRORS=0 CLOSE_ON_BOTH=0
flush_close_on_remote.expect := completion before every fragment sent was applied

# fragment sent events are applied without a cookie check
flush_sent_without_cookie.model := flush_protocol
flush_sent_without_cookie.set := HANDLES=1 FRAGMENTS=2 RESENDS=1 SENT_COOKIE=0
flush_sent_without_cookie.expect := fragment sent of another operation is applied

# an open steered while a flush of its object waits in the request buffer counts before it
flush_waiting_old_epoch.model := flush_protocol
flush_waiting_old_epoch.set := WAITING_FLUSH_EPOCH=0 LATE_SENT=0
flush_waiting_old_epoch.expect := deadlock

MODEL_RUNS := bank_pipeline bank_pipeline_depth2 flush_two_handles_no_ded flush_one_handle_no_ded \
  flush_epoch_at_bank flush_two_handles flush_one_handle flush_two_handles_no_flags \
  flush_close_on_remote flush_sent_without_cookie flush_waiting_old_epoch


.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^

# the settings must each match a constant, and an edit must change the model
$(MODEL_DIR)/%.m: model/model.mk model/bank_pipeline.m model/flush_protocol.m
	mkdir -p $(MODEL_DIR)
	sed -e '' $(foreach s,$($*.set),-e 's/^  $(word 1,$(subst =, ,$(s))): .*;$$/  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));/') \
	  $(if $($*.edit),-e '$($*.edit)') model/$($*.model).m > $@.edited
	$(foreach s,$($*.set),grep -q '^  $(word 1,$(subst =, ,$(s))): $(word 2,$(subst =, ,$(s)));$$' $@.edited &&) true
	$(if $($*.edit),! cmp -s model/$($*.model).m $@.edited)
	mv $@.edited $@

$(MODEL_DIR)/%: $(MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -pthread -o $@ $@.c

# a time-out, a crash or an unexpected outcome fails the run
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%
	rm -f $@
	start=$$(date +%s); status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	summary="$*: $$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $<.log), $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "$$summary, time-out"; exit 1; fi; \
	if [ "$($*.expect)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $<.log; then echo "$$summary, pass" > $@; \
	  else echo "$$summary, FAIL: $$(grep -A2 'error trace for' $<.log | tail -1)"; exit 1; fi; \
	else \
	  if [ $$status -ne 0 ] && grep -A2 'error trace for' $<.log | grep -q '$($*.expect)'; then echo "$$summary, fails as expected" > $@; \
	  else echo "$$summary, expected failure not seen"; exit 1; fi; \
	fi
	@cat $@
