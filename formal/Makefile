FORMAL_BUILD = ../build/formal
FORMAL_THREADS = 4
CHECK = FORMAL_BUILD=$(FORMAL_BUILD) FORMAL_THREADS=$(FORMAL_THREADS) ./check
STALL = 'rec_ready low while a record streams'
LOST = 'invariant "every hit held once" failed'
LEAK = 'invariant "credits match free entries" failed'

.PHONY: all message cycle stream bad
.NOTPARALLEL:

all: message cycle stream
	@echo "formal: both models passed"

message:
	@$(CHECK) rast_message rast_message.m pass

# MERGE, ISSUE AND READOUT
cycle:
	@$(CHECK) rast_cycle_depth2 rast_cycle.m pass DEPTH=2
	@$(CHECK) rast_cycle_depth2_b rast_cycle.m pass DEPTH=2 STALL_AT_ONE=true
	@$(CHECK) rast_cycle_depth4 rast_cycle.m pass DEPTH=4
	@$(CHECK) rast_cycle_depth4_b rast_cycle.m pass DEPTH=4 STALL_AT_ONE=true
	@$(CHECK) rast_cycle_depth6 rast_cycle.m pass DEPTH=6
	@$(CHECK) rast_cycle_depth6_b rast_cycle.m pass DEPTH=6 STALL_AT_ONE=true
	@$(CHECK) rast_cycle_three_words rast_cycle.m pass DEPTH=4 WORDS=3 DRAIN_CHECK=false
	@$(CHECK) rast_cycle_three_words_live rast_cycle.m pass DEPTH=4 WORDS=3 COUNT_MAX=2
	@$(CHECK) rast_cycle_three_words_live_b rast_cycle.m pass DEPTH=4 WORDS=3 COUNT_MAX=2 STALL_AT_ONE=true
	@$(CHECK) rast_cycle_return_register rast_cycle.m pass DEPTH=4 RETURN_REGISTER=true
	@$(CHECK) rast_cycle_write_after_read rast_cycle.m pass DEPTH=4 READ_TO_WRITE=1

# CREDIT LOOP
# A word every two cycles streams when the count never reaches the stall
# threshold. The shallower depths must stop on a stall.
stream:
	@$(CHECK) rast_cycle_stream_depth4 rast_cycle.m $(STALL) STREAM=true DEPTH=4
	@$(CHECK) rast_cycle_stream_depth4_b rast_cycle.m $(STALL) STREAM=true DEPTH=4 STALL_AT_ONE=true
	@$(CHECK) rast_cycle_stream_depth5 rast_cycle.m pass STREAM=true DEPTH=5
	@$(CHECK) rast_cycle_stream_depth5_b rast_cycle.m $(STALL) STREAM=true DEPTH=5 STALL_AT_ONE=true
	@$(CHECK) rast_cycle_stream_depth6 rast_cycle.m pass STREAM=true DEPTH=6
	@$(CHECK) rast_cycle_stream_depth6_b rast_cycle.m pass STREAM=true DEPTH=6 STALL_AT_ONE=true
	@$(CHECK) rast_cycle_stream_between_slots_depth4 rast_cycle.m pass STREAM=true DEPTH=4 STREAM_BETWEEN_SLOTS=true LOOP_LIMIT=7
	@$(CHECK) rast_cycle_stream_between_slots_depth5_b rast_cycle.m pass STREAM=true DEPTH=5 STALL_AT_ONE=true STREAM_BETWEEN_SLOTS=true LOOP_LIMIT=7
	@$(CHECK) rast_cycle_stream_return_register_depth6 rast_cycle.m pass STREAM=true DEPTH=6 RETURN_REGISTER=true LOOP_LIMIT=9
	@$(CHECK) rast_cycle_stream_return_register_depth6_b rast_cycle.m pass STREAM=true DEPTH=6 STALL_AT_ONE=true RETURN_REGISTER=true LOOP_LIMIT=9
	@$(CHECK) rast_cycle_stream_write_after_read_depth4 rast_cycle.m pass STREAM=true DEPTH=4 READ_TO_WRITE=1 LOOP_LIMIT=6
	@$(CHECK) rast_cycle_stream_write_after_read_depth4_b rast_cycle.m $(STALL) STREAM=true DEPTH=4 STALL_AT_ONE=true READ_TO_WRITE=1 LOOP_LIMIT=6
	@$(CHECK) rast_cycle_stream_write_after_read_depth5_b rast_cycle.m pass STREAM=true DEPTH=5 STALL_AT_ONE=true READ_TO_WRITE=1 LOOP_LIMIT=6

# BROKEN VARIANTS
# The last three each undo one merge or credit rule, with traffic that records
# can produce. Their traces are the directed test cases.
bad:
	@$(CHECK) rast_message_no_write_check rast_message.m 'read of a word with a write in flight' WRITE_HAZARD_CHECK=false
	@$(CHECK) rast_message_merge_keeps_credit rast_message.m $(LEAK) MERGE_CREDIT=false
	@$(CHECK) rast_cycle_no_write_check rast_cycle.m $(LOST) WRITE_HAZARD_CHECK=false
	@$(CHECK) rast_cycle_merge_keeps_credit rast_cycle.m $(LEAK) MERGE_CREDIT=false WORDS=1 REPEAT_GAP=3
	@$(CHECK) rast_cycle_merge_at_issue rast_cycle.m $(LOST) ISSUE_MERGE_TO_RESIDUAL=false REPEAT_GAP=3
	@$(CHECK) rast_cycle_merge_at_write rast_cycle.m $(LOST) COMPLETION_SEES_MERGE=false WORDS=1 REPEAT_GAP=3
	@echo "formal: every broken variant failed as expected"
