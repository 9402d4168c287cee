MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300

# address space of one checker in KiB, so that a run fails rather than take the machine's memory
MODEL_MEMORY ?= 5500000

# timing sets in slots, from the operating points of the specification and the reset values
model_sets := 900 800 688 533 400 267 200 reset
set_900 := TREFIPB=438 TPBR2PBR=81 TRAS=38 TRP=19 TWR=44 TRTP=9 TRRD=5 TFAW=18 TCSPD=7 TXP=7
set_800 := TREFIPB=390 TPBR2PBR=72 TRAS=34 TRP=17 TWR=41 TRTP=8 TRRD=4 TFAW=16 TCSPD=6 TXP=6
set_688 := TREFIPB=335 TPBR2PBR=62 TRAS=29 TRP=15 TWR=37 TRTP=8 TRRD=4 TFAW=14 TCSPD=6 TXP=6
set_533 := TREFIPB=259 TPBR2PBR=48 TRAS=23 TRP=12 TWR=32 TRTP=6 TRRD=3 TFAW=11 TCSPD=4 TXP=4
set_400 := TREFIPB=195 TPBR2PBR=36 TRAS=17 TRP=9 TWR=27 TRTP=5 TRRD=2 TFAW=8 TCSPD=3 TXP=3
set_267 := TREFIPB=130 TPBR2PBR=25 TRAS=12 TRP=6 TWR=23 TRTP=5 TRRD=2 TFAW=6 TCSPD=3 TXP=3
set_200 := TREFIPB=97 TPBR2PBR=18 TRAS=9 TRP=5 TWR=20 TRTP=4 TRRD=1 TFAW=4 TCSPD=2 TXP=2
set_reset := TREFIPB=97 TPBR2PBR=81 TRAS=38 TRP=19 TWR=44 TRTP=9 TRRD=5 TFAW=18 TCSPD=7 TXP=7

# checked configurations of release 1.3, each a model with some of its constants changed
picker_configs := picker_pipeline picker_pipeline_dfs picker_depth3 picker_debt picker_waits picker_stream \
  picker_stream_two_banks picker_stream_quiet picker_critical picker_critical_two_banks \
  $(addprefix picker_set_,$(model_sets)) picker_set_reset_two_banks picker_set_reset_saturated \
  picker_set_bound picker_set_model_bound
model_configs := request_protocol $(picker_configs) picker_pre_age

request_protocol_source := request_protocol
picker_pipeline_source := picker_pipeline
picker_pipeline_whole_source := picker_pipeline
picker_pipeline_whole_settings := DEBT_URGENT=2 DEBT_CRITICAL=3 DEBT_LIMIT=3 DEBT_FULL=3 QUIET_LIMIT=24
picker_pipeline_whole_timeout := 900
picker_pipeline_settings := $(picker_pipeline_whole_settings) ALLOW_DFS=false QUIET_LIMIT=23
picker_pipeline_dfs_source := picker_pipeline
picker_pipeline_dfs_settings := $(picker_pipeline_whole_settings) ALLOW_URGENT=false QUIET_LIMIT=23
picker_depth3_source := picker_pipeline
picker_depth3_settings := DEPTH=3 ALLOW_DFS=false ALLOW_REFRESH=false ALLOW_URGENT=false
picker_debt_source := picker_pipeline
picker_debt_settings := CHECK_PROGRESS=false ALLOW_URGENT=false
picker_waits_source := picker_pipeline
picker_waits_settings := CHECK_WAITS=true CHECK_PROGRESS=false ALLOW_DFS=false ALLOW_URGENT=false \
  SPACED_INTERVALS=true SPACED_LEVEL=6 CHECK_DEBT=true CHECK_OVERRUN=true
picker_stream_source := picker_pipeline
picker_stream_settings := CHECK_WAITS=true CHECK_PROGRESS=false ALLOW_DFS=false ALLOW_URGENT=false \
  SPACED_INTERVALS=true SPACED_LEVEL=6 CHECK_DEBT=true CHECK_OVERRUN=true STREAM=true STREAM_ROWS=true WRITE_DEPTH=1 \
  WAIT_LIMIT=10
# make model takes the debt levels of the two-bank configurations as 2, 3 and 4, which release 1.2's
# list needs to stay within five minutes. They name ACTIVATE_DEADLINE because that list runs them
# without it as well
two_bank_levels := DEBT_URGENT=2 DEBT_CRITICAL=3 DEBT_LIMIT=4 DEBT_FULL=4
picker_stream_two_banks_whole_source := picker_pipeline
picker_stream_two_banks_whole_settings := $(picker_stream_settings) BANKS=2 DEPTH=1 ACTIVATE_DEADLINE=false
picker_stream_two_banks_whole_timeout := 1800
picker_stream_two_banks_source := picker_pipeline
picker_stream_two_banks_settings := $(picker_stream_two_banks_whole_settings) $(two_bank_levels) SPACED_LEVEL=2
picker_stream_quiet_source := picker_pipeline
picker_stream_quiet_settings := CHECK_WAITS=true CHECK_PROGRESS=true ALLOW_DFS=false ALLOW_URGENT=false \
  STREAM=true WRITE_DEPTH=1 WAIT_LIMIT=6 QUIET_LIMIT=24 CRITICAL_LIMIT=4 DEBT_FULL=7

# the wait of a critical refresh under the stream, intervals spaced from the critical level
picker_critical_source := picker_pipeline
picker_critical_settings := $(picker_stream_settings) SPACED_LEVEL=7 CRITICAL_LIMIT=6
picker_critical_two_banks_whole_source := picker_pipeline
picker_critical_two_banks_whole_settings := $(picker_critical_settings) BANKS=2 DEPTH=1 CRITICAL_LIMIT=6 ACTIVATE_DEADLINE=false
picker_critical_two_banks_whole_timeout := 1800
picker_critical_two_banks_source := picker_pipeline
picker_critical_two_banks_settings := $(picker_critical_two_banks_whole_settings) $(two_bank_levels) SPACED_LEVEL=3

# each set against a CAS stream with outside ACT-1 and PRE, the debt checked directly
picker_set_settings := CHECK_WAITS=false CHECK_PROGRESS=false ALLOW_DFS=false ALLOW_URGENT=false \
  SPACED_INTERVALS=true CHECK_DEBT=true CHECK_OVERRUN=true STREAM=true STREAM_ROWS=true WRITE_DEPTH=1
$(foreach s,$(model_sets),$(eval picker_set_$(s)_source := picker_pipeline))
$(foreach s,$(model_sets),$(eval picker_set_$(s)_settings := $(picker_set_settings) $(set_$(s))))
picker_set_reset_two_banks_whole_source := picker_pipeline
picker_set_reset_two_banks_whole_settings := $(picker_set_settings) $(set_reset) BANKS=2 DEPTH=1 ACTIVATE_DEADLINE=false
picker_set_reset_two_banks_whole_timeout := 1800
picker_set_reset_two_banks_source := picker_pipeline
picker_set_reset_two_banks_settings := $(picker_set_reset_two_banks_whole_settings) $(two_bank_levels)
picker_set_reset_saturated_source := picker_pipeline
picker_set_reset_saturated_settings := $(picker_set_settings) $(set_reset) CAS_GAP=false

# the reset delays with trefipb at B, and at the least value that the model passes
picker_set_bound_source := picker_pipeline
picker_set_bound_settings := $(picker_set_settings) $(set_reset) TREFIPB=95
picker_set_model_bound_source := picker_pipeline
picker_set_model_bound_settings := $(picker_set_settings) $(set_reset) TREFIPB=91

# a small pre_age, with the age limit free to run out in the quiet run
picker_pre_age_source := picker_pipeline
picker_pre_age_settings := $(picker_pipeline_settings) QUIET_OVERDUE=true

# the activate deadline of an idle-bank request, at the reset delays, with two fresh entries, and
# at the trrd of each set
deadline_source := activate_deadline
deadline_two_entries_source := activate_deadline
deadline_two_entries_settings := FRESH=2 ALLOW_CRITICAL=false ALLOW_DFS=false ALLOW_OWN_PAIR=false
$(foreach s,$(model_sets),$(eval deadline_set_$(s)_source := activate_deadline))
$(foreach s,$(model_sets),$(eval deadline_set_$(s)_settings := $(set_$(s))))

# the open picks that the holds take from a waiting rank command of the entries' rank, or from an
# urgent REFpb of the other rank, with no request arriving meanwhile
wait_quiet := ALLOW_OTHER_ACT=false ALLOW_CRITICAL=false ALLOW_DFS=false WAIT_ARRIVALS=false
command_wait_settings := WAIT_CHECK=1 ALLOW_URGENT=false
urgent_wait_settings := WAIT_CHECK=2 WAIT_RANK=1 ALLOW_RANK_COMMANDS=false
deadline_command_wait_source := activate_deadline
deadline_command_wait_settings := $(command_wait_settings) $(wait_quiet) WAIT_LIMIT=7
deadline_urgent_wait_source := activate_deadline
deadline_urgent_wait_settings := $(urgent_wait_settings) $(wait_quiet) WAIT_LIMIT=3

# longer run, outside make model: the precharge of one bank against commands to the other
picker_waits_two_banks_source := picker_pipeline
picker_waits_two_banks_settings := $(picker_waits_settings) SPACED_INTERVALS=false CHECK_DEBT=false CHECK_OVERRUN=false \
  DEBT_URGENT=3 DEBT_LIMIT=4 DEBT_FULL=4 BANKS=2 WAIT_LIMIT=16
picker_waits_two_banks_timeout := 1800

# each rule of the specification taken out, or a set below its range, with the error that the
# checker must report
protocol_faults := protocol_no_dependency protocol_no_credit protocol_no_completion_room \
  protocol_no_epoch_hold protocol_no_port_hold
picker_faults := picker_no_late_qualify picker_no_pick_to_new_entry picker_no_urgent_marks \
  picker_no_held_marks picker_no_overdue_block \
  picker_no_cas_gap picker_no_cas_gap_quiet \
  picker_urgent_below_act picker_urgent_below_act_debt \
  picker_no_critical_hold picker_no_critical_hold_saturated \
  picker_debt_saturated picker_set_one_below picker_set_below_range
model_faults := $(protocol_faults) $(picker_faults) picker_age_from_activate picker_entry_unpaid

protocol_no_dependency_source := request_protocol
protocol_no_dependency_settings := ROW_DEPENDENCY=false
protocol_no_dependency_expect := read does not return the last write

protocol_no_credit_source := request_protocol
protocol_no_credit_settings := CREDIT_CHECK=false
protocol_no_credit_expect := descriptor with no room in the data path

protocol_no_completion_room_source := request_protocol
protocol_no_completion_room_settings := COMPLETION_CHECK=false
protocol_no_completion_room_expect := completion with no room in the completion FIFO

protocol_no_epoch_hold_source := request_protocol
protocol_no_epoch_hold_settings := EPOCH_HOLD=false
protocol_no_epoch_hold_expect := completion of a request from before the fabric reset

protocol_no_port_hold_source := request_protocol
protocol_no_port_hold_settings := PORT_HOLD=false
protocol_no_port_hold_expect := completion of a request from before the fabric reset

picker_no_late_qualify_source := picker_pipeline
picker_no_late_qualify_settings := LATE_QUALIFY=false
picker_no_late_qualify_expect := REFpb to a pair with a bank not precharged

picker_no_pick_to_new_entry_source := picker_pipeline
picker_no_pick_to_new_entry_settings := PICK_TO_NEW_ENTRY=false
picker_no_pick_to_new_entry_expect := dependency names a live entry of the other queue

picker_no_urgent_marks_source := picker_pipeline
picker_no_urgent_marks_settings := URGENT_MARKS_ROW=false
picker_no_urgent_marks_expect := CAS passes an older request on its row

picker_no_held_marks_source := picker_pipeline
picker_no_held_marks_settings := $(picker_depth3_settings) HELD_MARKS_ROW=false
picker_no_held_marks_expect := CAS passes an older request on its row

picker_no_overdue_block_source := picker_pipeline
picker_no_overdue_block_settings := CHECK_WAITS=true CHECK_PROGRESS=false ALLOW_DFS=false OVERDUE_PRE_BLOCKS_CAS=false
picker_no_overdue_block_expect := overdue precharge waits a bounded time

picker_no_cas_gap_source := picker_pipeline
picker_no_cas_gap_settings := $(picker_stream_settings) CAS_GAP=false DEPTH=1
picker_no_cas_gap_expect := urgent refresh waits a bounded time

picker_no_cas_gap_quiet_source := picker_pipeline
picker_no_cas_gap_quiet_settings := $(picker_stream_quiet_settings) CAS_GAP=false CHECK_WAITS=false
picker_no_cas_gap_quiet_expect := a request waits without end in a quiet run

picker_urgent_below_act_source := picker_pipeline
picker_urgent_below_act_settings := $(picker_stream_settings) URGENT_ABOVE_ACT=false DEPTH=1
picker_urgent_below_act_expect := urgent refresh waits a bounded time

picker_urgent_below_act_debt_source := picker_pipeline
picker_urgent_below_act_debt_settings := $(picker_set_settings) $(set_reset) URGENT_ABOVE_ACT=false CHECK_DEBT=false DEPTH=1
picker_urgent_below_act_debt_expect := refresh overrun flag set

picker_debt_saturated_source := picker_pipeline
picker_debt_saturated_settings := $(picker_debt_settings) EXACT_DEBT=false
picker_debt_saturated_expect := an owed REFpb is lost

picker_no_critical_hold_source := picker_pipeline
picker_no_critical_hold_settings := $(picker_set_settings) $(set_reset) TREFIPB=93 CRITICAL_HOLDS=false
picker_no_critical_hold_expect := refresh debt past the critical level

picker_no_critical_hold_saturated_source := picker_pipeline
picker_no_critical_hold_saturated_settings := $(picker_set_settings) $(set_reset) CAS_GAP=false CRITICAL_HOLDS=false \
  CHECK_DEBT=false DEPTH=1
picker_no_critical_hold_saturated_expect := refresh overrun flag set

picker_set_one_below_source := picker_pipeline
picker_set_one_below_settings := $(picker_set_settings) $(set_reset) TREFIPB=90
picker_set_one_below_expect := refresh debt past the critical level

picker_set_below_range_source := picker_pipeline
picker_set_below_range_settings := $(picker_set_settings) $(set_reset) TREFIPB=16 CHECK_DEBT=false
picker_set_below_range_expect := refresh overrun flag set

picker_age_from_activate_source := picker_pipeline
picker_age_from_activate_settings := $(picker_pre_age_settings) AGE_AFTER_CAS=false
picker_age_from_activate_expect := a request waits without end in a quiet run

picker_entry_unpaid_source := picker_pipeline
picker_entry_unpaid_settings := $(picker_debt_settings) ENTRY_PAYMENT=false
picker_entry_unpaid_expect := self-refresh entered owing more than 4

picker_fresh_urgent_wait_source := picker_pipeline
picker_fresh_urgent_wait_settings := $(picker_stream_settings) OUTSIDE_FRESH=true OUTSIDE_LIMIT=1 DEPTH=1 WAIT_LIMIT=16
picker_fresh_urgent_wait_expect := urgent refresh waits a bounded time

picker_armed_refresh_wait_source := picker_pipeline
picker_armed_refresh_wait_settings := CHECK_WAITS=false CHECK_PROGRESS=true ALLOW_DFS=false ALLOW_URGENT=false \
  ARMED_REFRESH=true DEPTH=1 WRITE_DEPTH=1
picker_armed_refresh_wait_expect := a request waits without end in a quiet run

deadline_miss := ACT-1 of an idle-bank request misses its deadline

deadline_release_1_1_source := activate_deadline
deadline_release_1_1_settings := DEADLINE_HOLDS=false ALLOW_WRITES=false ALLOW_URGENT=false ALLOW_OTHER_ACT=false \
  ALLOW_CRITICAL=false ALLOW_DFS=false ALLOW_MRW=false ALLOW_OWN_PAIR=false ALLOW_TIMERS=false \
  ALLOW_OWN_RANK_COMMANDS=false TRRD=1
deadline_release_1_1_expect := $(deadline_miss)

deadline_late_command_source := activate_deadline
deadline_late_command_settings := EXEMPT_LATE_COMMAND=false
deadline_late_command_expect := $(deadline_miss)

deadline_other_act_bound_source := activate_deadline
deadline_other_act_bound_settings := OTHER_ACT_BOUND=true
deadline_other_act_bound_expect := $(deadline_miss)

deadline_own_mrw_source := activate_deadline
deadline_own_mrw_settings := ALLOW_OWN_MRW=true
deadline_own_mrw_expect := $(deadline_miss)

deadline_armed_refresh_source := activate_deadline
deadline_armed_refresh_settings := ALLOW_ARMED_REFRESH=true
deadline_armed_refresh_expect := $(deadline_miss)

deadline_late_pde_source := activate_deadline
deadline_late_pde_settings := ALLOW_LATE_PDE=true
deadline_late_pde_expect := $(deadline_miss)

deadline_wait := a waiting command gets a slot within the limit

deadline_fresh_command_wait_source := activate_deadline
deadline_fresh_command_wait_settings := $(command_wait_settings) $(subst WAIT_ARRIVALS=false,,$(wait_quiet)) WAIT_LIMIT=12
deadline_fresh_command_wait_expect := $(deadline_wait)

deadline_fresh_urgent_wait_source := activate_deadline
deadline_fresh_urgent_wait_settings := $(urgent_wait_settings) $(subst WAIT_ARRIVALS=false,,$(wait_quiet)) WAIT_LIMIT=12
deadline_fresh_urgent_wait_expect := $(deadline_wait)

# whole models, outside make model
model_whole := picker_pipeline_whole picker_stream_two_banks_whole picker_critical_two_banks_whole \
  picker_set_reset_two_banks_whole

# release 1.2, outside make model: the activate deadline and its own model. The picker configurations
# run under the prefix release_1_2_ with the rules of release 1.1 that release 1.3 repaired, as they
# ran before release 1.3
release_1_2 := ACTIVATE_DEADLINE=true REFRESH_WHEN_EMPTY=true AGE_AFTER_CAS=false ENTRY_PAYMENT=false CHECK_ENTRY=false
deadline_configs := deadline deadline_two_entries $(addprefix deadline_set_,$(model_sets)) deadline_command_wait \
  deadline_urgent_wait
deadline_faults := deadline_release_1_1 deadline_late_command deadline_other_act_bound deadline_own_mrw \
  deadline_armed_refresh deadline_late_pde deadline_fresh_command_wait deadline_fresh_urgent_wait
picker_release_1_2 := $(picker_configs) $(picker_faults) picker_fresh_urgent_wait picker_armed_refresh_wait
model_configs_1_2 := request_protocol $(addprefix release_1_2_,$(picker_configs)) $(deadline_configs)
model_faults_1_2 := $(protocol_faults) $(addprefix release_1_2_,$(picker_faults)) $(deadline_faults) \
  release_1_2_picker_fresh_urgent_wait release_1_2_picker_armed_refresh_wait

$(foreach c,$(picker_release_1_2) $(model_whole) picker_waits_two_banks, \
  $(eval release_1_2_$(c)_source := picker_pipeline) \
  $(eval release_1_2_$(c)_settings := $(release_1_2) $($(c)_settings)) \
  $(eval release_1_2_$(c)_expect := $($(c)_expect)) \
  $(eval release_1_2_$(c)_timeout := $($(c)_timeout)))

model_setting = -e 's/^  $(word 1,$(subst =, ,$(1))): .*;/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/'

define model_build
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1)_source).m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach s,$($(1)_settings),$(call model_setting,$(s))) $$< > $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $$@.c $$<
	cc -O2 -mcx16 -o $$@ $$@.c -lpthread

.PHONY: model-$(1)
model-$(1): $(MODEL_BUILD)/$(1)
	ulimit -v $(MODEL_MEMORY); timeout $(or $($(1)_timeout),$(MODEL_TIMEOUT)) $$< > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	tail -n 3 $(MODEL_BUILD)/$(1).log; \
	if [ -n "$($(1)_expect)" ]; then \
	  grep -q "$($(1)_expect)" $(MODEL_BUILD)/$(1).log; \
	else \
	  test $$$$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$(1).log && \
	  ! grep -q "^[[:space:]]*0 states" $(MODEL_BUILD)/$(1).log; \
	fi
endef

model_runs := $(model_configs) $(model_faults) picker_waits_two_banks $(model_whole) \
  $(model_configs_1_2) $(model_faults_1_2) $(addprefix release_1_2_,picker_waits_two_banks $(model_whole))
$(foreach c,$(sort $(model_runs)),$(eval $(call model_build,$(c))))

.PHONY: model model-counterexamples model-release-1-2 model-counterexamples-release-1-2
model: $(addprefix model-,$(model_configs))

model-counterexamples: $(addprefix model-,$(model_faults))

model-release-1-2: $(addprefix model-,$(model_configs_1_2))

model-counterexamples-release-1-2: $(addprefix model-,$(model_faults_1_2))
