RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16 -pthread
THREADS ?= 4
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuttering
BUILD ?= $(abspath $(CURDIR)/../build/model)

MODELS = sgf_messages sgf_bank_pipe

.PHONY: all clean weak liveness $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD) $(BUILD)/weak:
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# the verifier exits non-zero on an error or a deadlock
$(MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	stop=$$(date +%s); \
	sed -n '/^Status:/,$$p' $(BUILD)/$@.log; \
	echo "$@: $$((stop - start)) s wall clock on $(THREADS) threads, log $(BUILD)/$@.log"; \
	exit $$status

# weakened rules: each must fail with its own error
define variant
weak: $(1)
.PHONY: $(1)
$(1): | $(BUILD)/weak
	sed 's/^  $(3): 0;/  $(3): $(4);/' $(2).m > $(BUILD)/weak/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/weak/$(1).c $(BUILD)/weak/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/weak/$(1) $(BUILD)/weak/$(1).c
	@if $(BUILD)/weak/$(1) > $(BUILD)/weak/$(1).log 2>&1; then \
	  echo "$(1): passed, but it must fail"; exit 1; \
	fi
	@grep -q '$(5)' $(BUILD)/weak/$(1).log || { echo "$(1): failed without '$(5)'"; exit 1; }
	@echo "$(1): fails as expected: $(5)"; grep ' states, ' $(BUILD)/weak/$(1).log
endef

$(eval $(call variant,round_robin,sgf_messages,ARBITER,1,a bank passes an older request))
$(eval $(call variant,fixed_priority,sgf_messages,ARBITER,2,a bank passes an older request))
$(eval $(call variant,free_misses_queue,sgf_messages,FREE_MISSES_QUEUE,1,an insert of a freed store outlives its free event))
$(eval $(call variant,replay_at_response,sgf_messages,REPLAY_AT_RESPONSE,1,lookup result differs from the reference))
$(eval $(call variant,issue_behind_head,sgf_messages,ISSUE_BEHIND_HEAD,1,a lane issues two requests in one cycle))
$(eval $(call variant,way_state_at_write,sgf_bank_pipe,WAY_STATE_AT_WRITE,1,two inserts take one way))
$(eval $(call variant,sram_over_window,sgf_bank_pipe,SRAM_OVER_WINDOW,1,a lookup compares a way before its first write))

# one bank, because rumur's liveness pass on the two-bank model takes too long
liveness: | $(BUILD)
	sed 's/^  BANKS: 2;/  BANKS: 1;/' sgf_messages.m > $(BUILD)/sgf_messages_drain.m
	printf '\nliveness "the lanes and banks can always drain"\n  mbist = MBIST_IDLE & occupied = 0;\n' >> $(BUILD)/sgf_messages_drain.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/sgf_messages_drain.c $(BUILD)/sgf_messages_drain.m
	$(CC) $(CFLAGS) -o $(BUILD)/sgf_messages_drain $(BUILD)/sgf_messages_drain.c
	@$(BUILD)/sgf_messages_drain > $(BUILD)/sgf_messages_drain.log 2>&1; \
	status=$$?; \
	sed -n '/^Status:/,$$p' $(BUILD)/sgf_messages_drain.log; \
	exit $$status

clean:
	rm -rf $(BUILD)
