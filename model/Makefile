# Protocol models

BUILD := $(abspath $(CURDIR)/../build/murphi)
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
LIMIT := 300

.PHONY: model faults

model: | $(BUILD)
	$(call verify,ring_ownership)
	$(call verify,bank_pipeline)

# Every variant breaks one rule of the specification and must fail with
# the given message.
faults: | $(BUILD)
	$(call fault,bank_pipeline,forward_two,FORWARD_DEPTH: 3;,FORWARD_DEPTH: 2;,used without forward)
	$(call fault,ring_ownership,release_at_issue,RELEASE_AT_ISSUE: false;,RELEASE_AT_ISSUE: true;,counts of another row)
	$(call fault,ring_ownership,no_frame_window,FRAME_WINDOW: true;,FRAME_WINDOW: false;,ring row its frame does not own)
	$(call fault,ring_ownership,credit_not_full,\& fifo_count + in_flight + 1 <= FIFO_DEPTH,\& fifo_count < FIFO_DEPTH,record lost)
	$(call fault,ring_ownership,reach_two,REACH: 1;,REACH: 2;,deadlock)

$(BUILD):
	mkdir -p $@

# Generate, compile and run one model, which must finish without an error
define verify
	@echo "model: checking $(1)"
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(CURDIR)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -n 40 $(BUILD)/$(1).log; echo "model: $(1) FAILED"; exit 1; }
	@grep -q "No error found" $(BUILD)/$(1).log || { echo "model: $(1) gave no result"; exit 1; }
	@grep "states, " $(BUILD)/$(1).log
	@echo "model: $(1) passed"
endef

# Run one fault variant, which must stop with exactly the expected error
define fault
	@echo "faults: $(2) must fail with \"$(5)\""
	sed 's/^  $(3)$$/  $(4)/' $(CURDIR)/$(1).m > $(BUILD)/$(2).m
	@! cmp -s $(CURDIR)/$(1).m $(BUILD)/$(2).m || { echo "faults: $(2) changed nothing"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	@timeout $(LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1; test $$? -eq 1 || { echo "faults: $(2) found no violation"; exit 1; }
	@grep -q "1 error(s) found" $(BUILD)/$(2).log && grep -q "$(5)" $(BUILD)/$(2).log || { tail -n 20 $(BUILD)/$(2).log; echo "faults: $(2) failed for another reason"; exit 1; }
	@grep "states, " $(BUILD)/$(2).log
	@echo "faults: $(2) caught"
endef
