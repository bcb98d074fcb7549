# Murphi models (rumur): make model

FORMAL_BUILD := $(CURDIR)/build/formal
RUMUR ?= rumur
FORMAL_CC ?= cc
FORMAL_CFLAGS := -O2 -mcx16
FORMAL_LIMIT := 300

# Generate, compile and run one model.  $(1) source, $(2) output name,
# $(3) extra rumur options.
define formal_run
	$(RUMUR) --quiet --colour off --threads 4 $(3) --output $(FORMAL_BUILD)/$(2).c $(1)
	$(FORMAL_CC) $(FORMAL_CFLAGS) -o $(FORMAL_BUILD)/$(2) $(FORMAL_BUILD)/$(2).c -lpthread
	cd $(FORMAL_BUILD) && TMPDIR=/tmp timeout $(FORMAL_LIMIT) ./$(2) > $(2).log 2>&1; echo $$? > $(2).rc
endef

# $(1) model, which must pass
define formal_pass
	$(call formal_run,$(CURDIR)/formal/$(1).m,$(1),)
	grep -q 'No error found' $(FORMAL_BUILD)/$(1).log || { tail -40 $(FORMAL_BUILD)/$(1).log; exit 1; }
	test "$$(cat $(FORMAL_BUILD)/$(1).rc)" = 0
	@echo "PASS $(1): $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(FORMAL_BUILD)/$(1).log)"
endef

# A model with one fix switched off must fail with its own error.  The exit
# status is not used, since the verifier returns 0 when --max-errors is not
# reached.
# $(1) model, $(2) constant, $(3) expected error text, $(4) extra rumur options.
define formal_without
	sed 's/^  $(2): 1;/  $(2): 0;/' $(CURDIR)/formal/$(1).m > $(FORMAL_BUILD)/$(1)-without-$(2).m
	grep -q '^  $(2): 0;' $(FORMAL_BUILD)/$(1)-without-$(2).m
	$(call formal_run,$(FORMAL_BUILD)/$(1)-without-$(2).m,$(1)-without-$(2),$(4))
	grep -q '[1-9][0-9]* error(s) found' $(FORMAL_BUILD)/$(1)-without-$(2).log
	grep -q '$(3)' $(FORMAL_BUILD)/$(1)-without-$(2).log
	@echo "FAILS AS EXPECTED $(1) without $(2): $(3)"
endef

.PHONY: model
model:
	mkdir -p $(FORMAL_BUILD)
	$(call formal_pass,handshake)
	$(call formal_pass,depth)
	$(call formal_pass,merge)
	$(call formal_pass,plane)
	$(call formal_without,handshake,FLUSH_HANDSHAKE,access completed by another access)
	$(call formal_without,handshake,FLUSH_ACK_LOW,access completed by another access,--max-errors 100000 --threads 1)
	$(call formal_without,handshake,REQUEST_ACK_LOW,access completed by another access)
	$(call formal_without,depth,FORWARD_LOOP,item missed an earlier item)
	$(call formal_without,depth,FORWARD_STAGE4,item missed an earlier item)
	$(call formal_without,depth,FORWARD_PREVIOUS,undefined read data)
	$(call formal_without,merge,FORWARD_WRITE,merge missed an earlier write)
	$(call formal_without,merge,FORWARD_PREVIOUS,undefined read data)
	$(call formal_without,merge,AHB_PRIORITY,table access starved by merges)
	$(call formal_without,plane,FORWARD_PREVIOUS,undefined read data)
