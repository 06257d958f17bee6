# ============================================================================
# model.mk : protocol model checks
# ============================================================================

MODEL_SRC   := model/murphi
MODEL_BUILD := build/model
MODEL_CC    := cc -O2 -mcx16
MODEL_LIMIT := 300

# ---------------------------------------------------------------- runs
# Each run is one model file with some of its boolean constants set true
# (_SET) or false (_CLEAR), and some sizes changed (_SIZES, NAME=VALUE).
MODEL_RUNS := messages_loss_host messages_loss_opt messages_retrain_host \
              messages_retrain_opt messages_retrain_both \
              messages_reset_host messages_reset_opt \
              messages_init_sb messages_init_sb_unnumbered \
              messages_init_host messages_init_opt messages_init_wrap \
              pipeline_datapath pipeline_datapath_4 pipeline_datapath_6 \
              pipeline_credit pipeline_credit_4

messages_loss_host_MODEL    := messages
messages_loss_host_SET      := LOSS_HOST
messages_loss_opt_MODEL     := messages
messages_loss_opt_SET       := LOSS_OPT
messages_retrain_host_MODEL := messages
messages_retrain_host_SET   := RETRAIN_HOST
messages_retrain_opt_MODEL  := messages
messages_retrain_opt_SET    := RETRAIN_OPT
messages_retrain_both_MODEL := messages
messages_retrain_both_SET   := RETRAIN_HOST RETRAIN_OPT
messages_retrain_both_SIZES := CHANNEL_DEPTH=1
messages_reset_host_MODEL   := messages
messages_reset_host_SET     := WITH_RESET RETRAIN_HOST
messages_reset_host_CLEAR   := STEP_INIT_HOST STEP_INIT_OPT
messages_reset_opt_MODEL    := messages
messages_reset_opt_SET      := WITH_RESET RETRAIN_OPT
messages_reset_opt_CLEAR    := STEP_INIT_HOST STEP_INIT_OPT
messages_init_sb_MODEL      := messages
messages_init_sb_SET        := WITH_SB_RESET START_IN_INIT
messages_init_sb_unnumbered_MODEL := messages
messages_init_sb_unnumbered_SET   := WITH_SB_RESET START_IN_INIT
messages_init_sb_unnumbered_CLEAR := INIT_NUMBER
messages_init_host_MODEL    := messages
messages_init_host_SET      := WITH_RESET WITH_SB_RESET
messages_init_host_CLEAR    := STEP_INIT_OPT
messages_init_opt_MODEL     := messages
messages_init_opt_SET       := WITH_RESET WITH_SB_RESET
messages_init_opt_CLEAR     := STEP_INIT_HOST
messages_init_wrap_MODEL    := messages
messages_init_wrap_SET      := WITH_RESET
messages_init_wrap_CLEAR    := STEP_INIT_OPT
messages_init_wrap_SIZES    := MANAGER_DEPTH=3
pipeline_datapath_MODEL     := tx_pipeline
pipeline_datapath_SET       := PROGRESS
pipeline_datapath_4_MODEL   := tx_pipeline
pipeline_datapath_4_SET     := PROGRESS
pipeline_datapath_4_SIZES   := STAGING=4
pipeline_datapath_6_MODEL   := tx_pipeline
pipeline_datapath_6_SET     := PROGRESS
pipeline_datapath_6_SIZES   := STAGING=6
pipeline_credit_MODEL       := tx_pipeline
pipeline_credit_SET         := CREDIT_RETURN
pipeline_credit_4_MODEL     := tx_pipeline
pipeline_credit_4_SET       := CREDIT_RETURN
pipeline_credit_4_SIZES     := STAGING=4

# Runs that must end on a known counterexample: credit-only flits that
# carry no transmission count, the plan's credit bound for a replayed
# flit, the two faults of the plan that its review found, the link
# initialization without request numbers, a link manager that breaks
# either of its two rules, and one that serves a later request first.
MODEL_FAULT_RUNS := zero_count_loss_host zero_count_retrain_opt plan_replay_credit \
                    plan_header_status plan_late_read \
                    init_old_core init_old_sb init_old_core_harm init_old_sb_harm \
                    init_answer_before_sb init_answer_after_wrap init_out_of_order

zero_count_loss_host_MODEL     := messages
zero_count_loss_host_SET       := LOSS_HOST
zero_count_loss_host_CLEAR     := CREDIT_FLIT_COUNT
zero_count_loss_host_EXPECT    := liveness property .* violated
zero_count_retrain_opt_MODEL   := messages
zero_count_retrain_opt_SET     := RETRAIN_OPT
zero_count_retrain_opt_CLEAR   := CREDIT_FLIT_COUNT
zero_count_retrain_opt_EXPECT  := liveness property .* violated
plan_replay_credit_MODEL       := tx_pipeline
plan_replay_credit_SET         := CREDIT_RETURN
plan_replay_credit_CLEAR       := REPLAY_SLACK
plan_replay_credit_EXPECT      := credit not sent in time
plan_header_status_MODEL       := tx_pipeline
plan_header_status_SET         := CREDIT_RETURN
plan_header_status_CLEAR       := STATUS_IN_TRAILER
plan_header_status_EXPECT      := credit not sent in time
plan_late_read_MODEL           := tx_pipeline
plan_late_read_CLEAR           := READ_WITH_GRANT
plan_late_read_EXPECT          := beat missing from the staging entries
init_old_core_MODEL            := messages
init_old_core_SET              := WITH_RESET
init_old_core_CLEAR            := INIT_NUMBER DROP_BEFORE_SB_RESET STEP_INIT_OPT
init_old_core_EXPECT           := hop up before the far end restarted
init_old_sb_MODEL              := messages
init_old_sb_SET                := WITH_SB_RESET START_IN_INIT
init_old_sb_CLEAR              := INIT_NUMBER DROP_BEFORE_SB_RESET
init_old_sb_EXPECT             := hop up before the far end restarted
init_old_core_harm_MODEL       := messages
init_old_core_harm_SET         := WITH_RESET
init_old_core_harm_CLEAR       := INIT_NUMBER DROP_BEFORE_SB_RESET STEP_INIT_OPT INIT_CHECKS
init_old_core_harm_EXPECT      := flit from before a reset kept
init_old_sb_harm_MODEL         := messages
init_old_sb_harm_SET           := WITH_SB_RESET START_IN_INIT
init_old_sb_harm_CLEAR         := INIT_NUMBER DROP_BEFORE_SB_RESET INIT_CHECKS
init_old_sb_harm_EXPECT        := host hop credits within the buffer
init_answer_before_sb_MODEL    := messages
init_answer_before_sb_SET      := WITH_SB_RESET START_IN_INIT
init_answer_before_sb_CLEAR    := DROP_BEFORE_SB_RESET
init_answer_before_sb_EXPECT   := hop up before the far end restarted
init_answer_after_wrap_MODEL   := messages
init_answer_after_wrap_SET     := WITH_RESET
init_answer_after_wrap_CLEAR   := DROP_AFTER_WRAP STEP_INIT_OPT
init_answer_after_wrap_SIZES   := MANAGER_DEPTH=3
init_answer_after_wrap_EXPECT  := hop up before the far end restarted
init_out_of_order_MODEL        := messages
init_out_of_order_SET          := WITH_RESET
init_out_of_order_CLEAR        := IN_ORDER STEP_INIT_OPT
init_out_of_order_EXPECT       := far end restarted with its hop out of init

# ---------------------------------------------------------------- rules
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.run

.PHONY: model model-faults
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))

model-faults: $(addprefix $(MODEL_BUILD)/,$(addsuffix .found,$(MODEL_FAULT_RUNS)))

$(MODEL_BUILD)/%.m: $(MODEL_SRC)/messages.m $(MODEL_SRC)/tx_pipeline.m $(lastword $(MAKEFILE_LIST))
	mkdir -p $(MODEL_BUILD)
	test -n "$($*_MODEL)"
	sed -e '' $(foreach name,$($*_SET),-e 's/^\(  $(name) *:\) false;/\1 true;/') \
	  $(foreach name,$($*_CLEAR),-e 's/^\(  $(name) *:\) true;/\1 false;/') \
	  $(foreach size,$($*_SIZES),-e 's/^\(  $(word 1,$(subst =, ,$(size))) *:\) [0-9]*;/\1 $(word 2,$(subst =, ,$(size)));/') \
	  $(MODEL_SRC)/$($*_MODEL).m > $@
	$(foreach name,$($*_SET),grep -q '^  $(name) *: true;' $@ &&) true
	$(foreach name,$($*_CLEAR),grep -q '^  $(name) *: false;' $@ &&) true
	$(foreach size,$($*_SIZES),grep -q '^  $(word 1,$(subst =, ,$(size))) *: $(word 2,$(subst =, ,$(size)));' $@ &&) true

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads 4 --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The checker exits non-zero on an error, and the time limit stops a run
# that does not finish, so either fails the target.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.run
	rm -f $@
	/usr/bin/time -f '%e s %M KB' -o $(MODEL_BUILD)/$*.time \
	  timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { grep -v 'states explored in\|liveness constraints' $(MODEL_BUILD)/$*.log | tail -40; \
	       echo "model $*: failed"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	echo "model $*: $$(grep -ho '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log), $$(tail -1 $(MODEL_BUILD)/$*.time)"
	touch $@

# A fault run passes only when the checker reports the expected error
# within the time limit.
$(MODEL_BUILD)/%.found: $(MODEL_BUILD)/%.run
	rm -f $@
	/usr/bin/time -f '%e s %M KB' -o $(MODEL_BUILD)/$*.time \
	  timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -q '$($*_EXPECT)' $(MODEL_BUILD)/$*.log \
	  || { echo "model $*: expected error not found"; exit 1; }
	echo "model $*: $$(grep -ho '$($*_EXPECT)' $(MODEL_BUILD)/$*.log | head -1), $$(tail -1 $(MODEL_BUILD)/$*.time)"
	touch $@
