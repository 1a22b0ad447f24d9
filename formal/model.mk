MODEL_DIR := build/formal
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur --threads 2 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16

# Build and run one model: $(1) name, $(2) source. Leaves the exit code in NAME.status.
define model_run
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; echo $$? > $(MODEL_DIR)/$(1).status
	@grep -A2 '^State Space Explored' $(MODEL_DIR)/$(1).log | tail -1
endef

# Pass only on a clean exit that reports no error.
define model_pass
	@test "$$(cat $(MODEL_DIR)/$(1).status)" = 0 && grep -q 'No error found' $(MODEL_DIR)/$(1).log \
	  || { echo "model $(1) FAILED, see $(MODEL_DIR)/$(1).log"; grep -A2 'error trace for' $(MODEL_DIR)/$(1).log; exit 1; }
	@echo "model $(1) passed"
endef

# Pass only if the verifier stopped on an error with the given message.
define model_expect
	@test "$$(cat $(MODEL_DIR)/$(1).status)" = 1 && grep -A2 'error trace for' $(MODEL_DIR)/$(1).log | grep -q '$(2)' \
	  || { echo "model $(1) did not report: $(2)"; exit 1; }
	@echo "model $(1) reported the expected error: $(2)"
endef

# Derive a variant by changing one constant, and fail if the constant is not found.
define model_variant
	@mkdir -p $(MODEL_DIR)
	sed 's/^\(  $(2):\) *[a-z0-9]*;/\1 $(3);/' $(1) > $(MODEL_DIR)/$(4).m
	@grep -q '^  $(2): $(3);' $(MODEL_DIR)/$(4).m || { echo "constant $(2) not found in $(1)"; exit 1; }
endef

.PHONY: model model-counterexample

model:
	@mkdir -p $(MODEL_DIR)
	$(call model_run,sata_link,formal/sata_link.m)
	$(call model_run,fis_seq_pipe,formal/fis_seq_pipe.m)
	$(call model_pass,sata_link)
	$(call model_pass,fis_seq_pipe)

# Configurations that must fail: grants on any cycle, no port and tag
# stall, and a HOLD threshold below the round trip.
model-counterexample:
	$(call model_variant,formal/fis_seq_pipe.m,EVEN_PHASE_GRANT,false,fis_seq_pipe_no_phase)
	$(call model_run,fis_seq_pipe_no_phase,$(MODEL_DIR)/fis_seq_pipe_no_phase.m)
	$(call model_expect,fis_seq_pipe_no_phase,tag macro read and written in one cycle)
	$(call model_variant,formal/fis_seq_pipe.m,TAG_STALL,false,fis_seq_pipe_no_tag_stall)
	$(call model_run,fis_seq_pipe_no_tag_stall,$(MODEL_DIR)/fis_seq_pipe_no_tag_stall.m)
	$(call model_expect,fis_seq_pipe_no_tag_stall,lost update)
	$(call model_variant,formal/sata_link.m,HOLD_BELOW,2,sata_link_low_hold)
	$(call model_run,sata_link_low_hold,$(MODEL_DIR)/sata_link_low_hold.m)
	$(call model_expect,sata_link_low_hold,receive region overflow)

# The mutant of sata_link that inverts the next value of align_second_q outside reset is proven
# equivalent, and the same proof must fail on a copy that never toggles the register.
.PHONY: mutant-proof

mutant-proof:
	@mkdir -p $(MODEL_DIR)
	sh formal/align_second.sh $(MODEL_DIR)/align_second
	@echo "align_second_q mutant proven equivalent"
	@if sh formal/align_second.sh $(MODEL_DIR)/align_second_broken broken; then \
	  echo "the proof passed on a copy that splits ALIGN pairs"; exit 1; fi
	@echo "the proof failed as it must on a copy that splits ALIGN pairs"
