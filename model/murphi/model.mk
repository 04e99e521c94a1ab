MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16

# The message model ends every drain in a state with no enabled rule, so a
# stuck state is its deadlock. The cycle model counts drain edges instead.
MODEL_FLAGS_mlu_messages := --deadlock-detection stuck
MODEL_FLAGS_mlu_slot_loop := --deadlock-detection off

# RUN RECIPE
# $(1) run name, $(2) model, $(3) constant overrides NAME=VALUE,
# $(4) expected error text, empty when the run must pass
define model_run
.PHONY: $(1)
$(1):
	@command -v rumur >/dev/null || { echo "$(1): rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/$(1)
	@cp $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\( *$$$$name : \)[^;]*;/\1$$$$value;/" $(MODEL_BUILD)/$(1)/$(1).m; \
	  grep -q "^ *$$$$name : $$$$value;" $(MODEL_BUILD)/$(1)/$(1).m \
	    || { echo "$(1): no constant $$$$name in $(2).m"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$(2)) \
	  --output $(MODEL_BUILD)/$(1)/$(1).c $(MODEL_BUILD)/$(1)/$(1).m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$(1)/$(1) $(MODEL_BUILD)/$(1)/$(1).c -lpthread
	@start=$$$$(date +%s.%N); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)/$(1) > $(MODEL_BUILD)/$(1)/$(1).log 2>&1 || status=$$$$?; \
	seconds=$$$$(echo "$$$$start $$$$(date +%s.%N)" | awk '{ printf "%.1f", $$$$2 - $$$$1 }'); \
	states=$$$$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1)/$(1).log); \
	figures=$$$$(grep '^FIGURE' $(MODEL_BUILD)/$(1)/$(1).log | sort -u | tr '\n' ' ' || true); \
	if [ $$$$status -eq 124 ]; then \
	  echo "FAIL $(1): timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$(4)" ] && [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1)/$(1).log; then \
	  echo "PASS $(1): $$$$states states, $$$$seconds s $$$$figures"; \
	elif [ -n "$(4)" ] && [ $$$$status -ne 0 ] && grep -q "$(4)" $(MODEL_BUILD)/$(1)/$(1).log; then \
	  echo "PASS $(1): fails as expected ($(4)), $$$$states states, $$$$seconds s"; \
	else \
	  echo "FAIL $(1): see $(MODEL_BUILD)/$(1)/$(1).log"; \
	  grep -m 1 -A 2 'error trace for\|violated' $(MODEL_BUILD)/$(1)/$(1).log || true; exit 1; \
	fi
endef

# RUN LISTS
MODEL_RUNS :=
MODEL_FAULT_RUNS :=

define model_check
MODEL_RUNS += $(1)
$(call model_run,$(1),$(2),$(3),$(4))
endef

define model_fault
MODEL_FAULT_RUNS += $(1)
$(call model_run,$(1),$(2),$(3),$(4))
endef

# CHECKS THAT MUST PASS

$(eval $(call model_check,murphi-messages,mlu_messages,,))
$(eval $(call model_check,murphi-messages-east2,mlu_messages,EAST_DEPTH=2,))
$(eval $(call model_check,murphi-slot-loop,mlu_slot_loop,,))
$(eval $(call model_check,murphi-rate-d6,mlu_slot_loop,LANDING_DEPTH=6 STREAM=true RATE_CHECK=true,))
$(eval $(call model_check,murphi-rate-d5,mlu_slot_loop,LANDING_DEPTH=5 STREAM=true RATE_CHECK=true,))
$(eval $(call model_check,murphi-rate-d4,mlu_slot_loop,LANDING_DEPTH=4 STREAM=true RATE_CHECK=true,))
$(eval $(call model_check,murphi-rate-d5-router3,mlu_slot_loop,LANDING_DEPTH=5 ROUTER_CYCLES=3 STREAM=true,))
$(eval $(call model_check,murphi-slot-alone-d5,mlu_slot_loop,LANDING_DEPTH=5 QUEUE_DEPTH=12 STREAM=true RATE_CHECK=true,))
$(eval $(call model_check,murphi-slot-alone-d4,mlu_slot_loop,LANDING_DEPTH=4 QUEUE_DEPTH=12 STREAM=true,))
$(eval $(call model_check,murphi-slot-alone-d4-check,mlu_slot_loop,LANDING_DEPTH=4 QUEUE_DEPTH=12 STREAM=true RATE_CHECK=true,rate: head waits for a landing slot))

# FAULTY VARIANTS

$(eval $(call model_fault,murphi-fault-messages-one-bit-credit,mlu_messages,FAULT_ONE_BIT_CREDIT=true,credit: router holds exactly))
$(eval $(call model_fault,murphi-fault-messages-stale-land-free,mlu_messages,FAULT_STALE_LAND_FREE=true,ownership: land_free returns a slot))
$(eval $(call model_fault,murphi-fault-messages-east-keeps-state,mlu_messages,FAULT_EAST_KEEPS_STATE=true,credit: egress counter holds exactly))
$(eval $(call model_fault,murphi-fault-messages-east-reset-alone,mlu_messages,FAULT_EAST_RESET_ALONE=true,ownership: egress credit beyond))
$(eval $(call model_fault,murphi-fault-messages-router-keeps-credits,mlu_messages,FAULT_ROUTER_KEEPS_CREDITS=true,ownership: router receives a credit beyond))
$(eval $(call model_fault,murphi-fault-messages-bank-keeps-word,mlu_messages,FAULT_BANK_KEEPS_WORD=true,data: tile writes a flit that is not addressed))
$(eval $(call model_fault,murphi-fault-messages-head-bypass,mlu_messages,FAULT_HEAD_BYPASS=true,order: tile writes flits out of ingress order))
$(eval $(call model_fault,murphi-fault-messages-slot-on-advance,mlu_messages,FAULT_SLOT_ON_ADVANCE=true,deadlock))
$(eval $(call model_fault,murphi-fault-slot-loop-one-bit-credit-d7,mlu_slot_loop,LANDING_DEPTH=7 STREAM=true STREAM_FLITS=8 FAULT_ONE_BIT_CREDIT=true,credit: router holds exactly))
$(eval $(call model_fault,murphi-fault-slot-loop-one-bit-credit-router3,mlu_slot_loop,LANDING_DEPTH=6 ROUTER_CYCLES=3 STREAM=true STREAM_FLITS=8 FAULT_ONE_BIT_CREDIT=true,credit: router holds exactly))
$(eval $(call model_fault,murphi-fault-slot-loop-slot-timer,mlu_slot_loop,FAULT_SLOT_TIMER=true,ownership: landing entry written while occupied))
$(eval $(call model_fault,murphi-fault-slot-loop-slot-enable,mlu_slot_loop,FAULT_SLOT_ENABLE=true,deadlock: queue does not drain))
$(eval $(call model_fault,murphi-fault-slot-loop-short-reset,mlu_slot_loop,FAULT_SPINE_EARLY_RELEASE=true RESET_CYCLES=1,ownership: land_free returns a slot))

# ONE RUN FROM THE COMMAND LINE
# make murphi-custom MURPHI_MODEL=mlu_slot_loop MURPHI_SETTINGS="LANDING_DEPTH=3" MURPHI_EXPECT=
ifdef MURPHI_MODEL
$(eval $(call model_run,murphi-custom,$(MURPHI_MODEL),$(MURPHI_SETTINGS),$(MURPHI_EXPECT)))
endif

.PHONY: model model-faults
model: $(MODEL_RUNS)
model-faults: $(MODEL_FAULT_RUNS)
