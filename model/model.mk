# MESSAGE MODEL
# Every run is the same model with some constants changed. The runs on an
# old rule must fail on the named invariant, and they use one thread so
# that the search order and the trace are the same on every machine.

MESSAGES_BUILD := build/model
MESSAGES_CC := cc -O2 -mcx16
MESSAGES_LIMIT := 300
MESSAGES_MODEL := model/murphi/messages.m

MESSAGES_RUNS := fixed old_wake_enqueue old_wake_commit wake_only_sleep

messages_fixed_set :=
messages_fixed_threads := 4
messages_fixed_expect := No error found.

messages_old_wake_enqueue_set := FIXED_WAKE_RULE=false SHADOW_WRITES=false COMMIT_REQUESTS=false
messages_old_wake_enqueue_threads := 1
messages_old_wake_enqueue_expect := invariant "enqueue reaches an open gate" failed

messages_old_wake_commit_set := FIXED_WAKE_RULE=false SHADOW_WRITES=false ENQUEUE_TRAFFIC=false
messages_old_wake_commit_threads := 1
messages_old_wake_commit_expect := invariant "commit reaches an open gate" failed

messages_wake_only_sleep_set := SLEEP_AFTER_QUIET=false
messages_wake_only_sleep_threads := 1
messages_wake_only_sleep_expect := invariant "partition asleep only when idle" failed

.PRECIOUS: $(MESSAGES_BUILD)/messages_%.m $(MESSAGES_BUILD)/messages_%.verifier

.PHONY: model-messages
model-messages: $(foreach run,$(MESSAGES_RUNS),$(MESSAGES_BUILD)/messages_$(run).log)
	@for run in $(MESSAGES_RUNS); do \
	  log=$(MESSAGES_BUILD)/messages_$$run.log; \
	  echo "messages $$run: $$(cat $$log.result), $$(grep -h 'states,' $$log | sed 's/^[[:space:]]*//')"; \
	done

$(MESSAGES_BUILD)/messages_%.m: $(MESSAGES_MODEL) model/model.mk
	@mkdir -p $(@D)
	cp $< $@.tmp
	@for setting in $(messages_$*_set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name :\) .*;/\1 $$value;/" $@.tmp; \
	  grep -q "^  $$name : $$value;" $@.tmp || { echo "constant $$name not found in $<"; exit 1; }; \
	done
	mv $@.tmp $@

$(MESSAGES_BUILD)/messages_%.verifier: $(MESSAGES_BUILD)/messages_%.m
	rumur --threads $(messages_$*_threads) --output $@.c $<
	$(MESSAGES_CC) -o $@ $@.c -lpthread

$(MESSAGES_BUILD)/messages_%.log: $(MESSAGES_BUILD)/messages_%.verifier
	@rm -f $@ $@.result
	@status=0; timeout $(MESSAGES_LIMIT) $< > $@.tmp 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "messages_$*: stopped after $(MESSAGES_LIMIT) s"; exit 1; \
	fi; \
	if ! grep -qF '$(messages_$*_expect)' $@.tmp; then \
	  echo "messages_$*: expected '$(messages_$*_expect)', see $@.tmp"; exit 1; \
	fi; \
	if [ '$(messages_$*_expect)' = 'No error found.' ]; then \
	  [ $$status -eq 0 ] || { echo "messages_$*: verifier exit $$status"; exit 1; }; \
	  echo 'passes' > $@.result; \
	else \
	  [ $$status -ne 0 ] || { echo "messages_$*: verifier exit 0"; exit 1; }; \
	  echo 'fails as expected on $(subst " failed,",$(subst invariant ,,$(messages_$*_expect)))' > $@.result; \
	fi
	@mv $@.tmp $@
