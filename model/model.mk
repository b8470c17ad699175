# Protocol models, checked with rumur. Include from the top Makefile.

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_BUILD := build/model

# Each run: name, model, settings (sed on the constants), extra rumur
# options, and the message that the run must end with. A run named fault_*
# puts back a rejected rule and must fail with that message.

# settings
MSG_CLEAN := -e 's/^  LOSSY : 1;/  LOSSY : 0;/' -e 's/^  TIMER : 1;/  TIMER : 0;/' \
             -e 's/^  ONE_SIDED : 1;/  ONE_SIDED : 0;/'
MSG_CROSSED := -e 's/^  CHANNEL : 2;/  CHANNEL : 1;/' -e 's/^  LOSS_LIMIT : 0;/  LOSS_LIMIT : 1;/' \
               -e 's/^  ONE_SIDED : 1;/  ONE_SIDED : 0;/' -e 's/^  CHECK_DRAIN : 1;/  CHECK_DRAIN : 0;/'
PIPE_NAK6 := -e 's/^  NAK_LIMIT : 8;/  NAK_LIMIT : 6;/'
PIPE_WATCH := -e 's/^  REPLAY : 1;/  REPLAY : 0;/' -e 's/^  WATCH : 0;/  WATCH : 1;/'
PIPE_WINDOW3 := -e 's/^  SLOTS : 2;/  SLOTS : 3;/' -e 's/^  SEQ_TOP : 3;/  SEQ_TOP : 4;/' $(PIPE_NAK6)
fault = -e 's/^  FAULT : 0;/  FAULT : $(1);/'

# final revision (selective replay)
MSG_SELECTIVE := -e 's/^  SELECTIVE : 0;/  SELECTIVE : 1;/' -e 's/^  CHANNEL : 2;/  CHANNEL : 1;/'
MSG_SELECTIVE_DEEP := -e 's/^  SELECTIVE : 0;/  SELECTIVE : 1;/' -e 's/^  CHECK_DRAIN : 1;/  CHECK_DRAIN : 0;/'
MSG_REPEAT := $(MSG_SELECTIVE) -e 's/^  REPEATS : 0;/  REPEATS : 1;/'
PIPE_ACK_ONLY := -e 's/^  NAK : 1;/  NAK : 0;/' -e 's/^  EXPIRE : 1;/  EXPIRE : 0;/'
PIPE_SELECTIVE := -e 's/^  SELECTIVE : 0;/  SELECTIVE : 1;/' -e 's/^  NAK_LIMIT : 8;/  NAK_LIMIT : 7;/' \
                  -e 's/^  RESEND_LIMIT : 8;/  RESEND_LIMIT : 6;/'
PIPE_SELECTIVE_ACK := $(PIPE_SELECTIVE) $(PIPE_ACK_ONLY) -e 's/^  NAK_LIMIT : 7;/  NAK_LIMIT : 6;/'
PIPE_SELECTIVE_WINDOW3 := $(PIPE_SELECTIVE) -e 's/^  SLOTS : 2;/  SLOTS : 3;/' -e 's/^  SEQ_TOP : 3;/  SEQ_TOP : 4;/'

define model_run
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off $(4) \
	  $(MODEL_BUILD)/$(1).m --output $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log); \
	if [ $$status -eq 124 ]; then echo "MODEL $(1) TIMEOUT after $(MODEL_SECONDS) s"; exit 1; fi; \
	if ! grep -q -E -- '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "MODEL $(1) FAIL (exit $$status, expected: $(5))"; \
	  grep -m3 -i 'failed\|violated\|error' $(MODEL_BUILD)/$(1).log; exit 1; fi; \
	case "$(1)" in \
	  fault_*) [ $$status -ne 0 ] || { echo "MODEL $(1) FAIL (passed)"; exit 1; }; \
	           echo "MODEL $(1) CAUGHT $$states, $$seconds s" ;; \
	  *) [ $$status -eq 0 ] || { echo "MODEL $(1) FAIL (exit $$status)"; exit 1; }; \
	     echo "MODEL $(1) PASS $$states, $$seconds s" ;; \
	esac
endef

.PHONY: model model-tool
model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "MODEL FAIL: $(RUMUR) not found"; exit 1; }

model: model-tool
	$(call model_run,messages_lossy,rpl_messages,,,No error found)
	$(call model_run,messages_clean,rpl_messages,$(MSG_CLEAN),,No error found)
	$(call model_run,messages_crossed,rpl_messages,$(MSG_CROSSED),,No error found)
	$(call model_run,pipeline_replay,rpl_pipeline,$(PIPE_NAK6),,No error found)
	$(call model_run,pipeline_latency,rpl_pipeline,$(PIPE_WATCH),,No error found)
	$(call model_run,pipeline_window3,rpl_pipeline,$(PIPE_WINDOW3),--bound 18,No error found)
	$(call model_run,fault_slot_by_number,rpl_messages,$(call fault,1),,stored count and slots disagree)
	$(call model_run,fault_number_zero,rpl_messages,$(MSG_CLEAN) $(call fault,2),,TL got a duplicate)
	$(call model_run,fault_repeat_ack,rpl_messages,$(MSG_CLEAN) $(call fault,3),,repeated ACK taken as an error)
	$(call model_run,fault_nop_behind_beat,rpl_messages,$(MSG_CLEAN) $(call fault,4),,liveness property .link drains. violated)
	$(call model_run,fault_nop_behind_full,rpl_messages,$(MSG_CLEAN) $(call fault,5),,liveness property .link drains. violated)
	$(call model_run,fault_replay_pointer,rpl_messages,$(call fault,6),,replay past the stored flits)
	$(call model_run,fault_half_flit_launch,rpl_pipeline,$(call fault,1),,egress stalls with work to do|NAK to replay over the limit)
	$(call model_run,fault_fixed_range,rpl_pipeline,$(call fault,2),,egress stalls with work to do|stored flit missed by the replay)
	$(call model_run,fault_nop_in_replay,rpl_pipeline,$(PIPE_NAK6) $(call fault,3),,NAK to replay over the limit)
	$(call model_run,fault_jump_mid_flit,rpl_pipeline,$(call fault,5),,flit split at phy_tx)
	$(call model_run,fault_credit,rpl_pipeline,$(call fault,6),,read-ahead queue overflow)
	$(call model_run,fault_stamp_in_replay,rpl_pipeline,$(PIPE_WINDOW3) $(call fault,7),--bound 14,NAK to replay over the limit)
	$(call model_run,fault_latency_4,rpl_pipeline,$(PIPE_WATCH) -e 's/^  LATENCY_LIMIT : 5;/  LATENCY_LIMIT : 4;/',,TL to PHY latency over the limit)
	$(call model_run,messages_selective,rpl_messages,$(MSG_SELECTIVE),,No error found)
	$(call model_run,messages_repeat,rpl_messages,$(MSG_REPEAT),,No error found)
	$(call model_run,messages_selective_deep,rpl_messages,$(MSG_SELECTIVE_DEEP),,No error found)
	$(call model_run,pipeline_selective,rpl_pipeline,$(PIPE_SELECTIVE_ACK),,No error found)
	$(call model_run,pipeline_selective_nak,rpl_pipeline,$(PIPE_SELECTIVE),--bound 22,No error found)
	$(call model_run,pipeline_selective_window3,rpl_pipeline,$(PIPE_SELECTIVE_WINDOW3),--bound 18,No error found)
	$(call model_run,fault_repeat_before_left,rpl_messages,$(MSG_REPEAT) $(call fault,7),,repeat replay before its send left)
	$(call model_run,fault_replay_restart,rpl_messages,$(MSG_SELECTIVE) $(call fault,8),,flit replayed twice without a trigger)
	$(call model_run,fault_resend_mid_flit,rpl_pipeline,$(PIPE_SELECTIVE_ACK) $(call fault,8),,flit split at phy_tx)
	$(call model_run,fault_resend_after_replay,rpl_pipeline,-e 's/^  SELECTIVE : 0;/  SELECTIVE : 1;/' $(PIPE_ACK_ONLY) $(call fault,9),,selective NAK to resend over the limit)
	$(call model_run,fault_nak_6_selective,rpl_pipeline,$(PIPE_SELECTIVE) -e 's/^  NAK_LIMIT : 7;/  NAK_LIMIT : 6;/',--bound 22,NAK to replay over the limit)
