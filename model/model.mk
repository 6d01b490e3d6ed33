# Murphi models of the ordering protocol, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

messages.deadlock := stuck
pipeline.deadlock := off

# Every run names its model, the constants it changes, the cover statements
# it keeps (all, none or a list split by |), and what it must end with:
# pass, or the text of the error that the earlier version of a rule gives.
# A run that must fail uses one thread, so that the search is breadth first
# in strict order and always reports the same, shortest trace.
# A run with liveness set to off leaves the model's liveness property out and
# checks only the safety properties; the documents name the smaller run that
# checks liveness in its place.

MODEL_RUNS :=

MODEL_RUNS += messages_one_block
messages_one_block.model := messages
messages_one_block.set :=
messages_one_block.covers := all
messages_one_block.expect := pass

MODEL_RUNS += messages_fence_independence
messages_fence_independence.model := messages
messages_fence_independence.set := HOLD_STREAM0_GO=true WRITES_0=2 PUBLISHES_0=0 FENCES_0=2 WRITES_1=1 PUBLISHES_1=1 FENCES_1=1
messages_fence_independence.covers := write parked|write charged early
messages_fence_independence.expect := pass

MODEL_RUNS += messages_two_blocks
messages_two_blocks.model := messages
messages_two_blocks.set := TWO_BLOCKS=true WRITES_0=0 FENCES_0=0 PUBLISHES_0=2 PUBLISHES_1=2
messages_two_blocks.covers := ownership request meets an owned line
messages_two_blocks.expect := pass

MODEL_RUNS += messages_early_own_one_line
messages_early_own_one_line.model := messages
messages_early_own_one_line.set := $(messages_two_blocks.set) OWN_AT_ACTIVE=true
messages_early_own_one_line.covers := none
messages_early_own_one_line.expect := deadlock

MODEL_RUNS += messages_early_own_two_blocks
messages_early_own_two_blocks.model := messages
messages_early_own_two_blocks.set := $(messages_two_blocks.set) OWN_AT_ACTIVE=true DISTINCT_PUBLISH_LINES=true
messages_early_own_two_blocks.covers := none
messages_early_own_two_blocks.expect := deadlock

MODEL_RUNS += messages_order_across_fence
messages_order_across_fence.model := messages
messages_order_across_fence.set := ORDER_ACROSS_FENCE=true WRITES_0=2 PUBLISHES_0=1
messages_order_across_fence.covers := none
messages_order_across_fence.expect := same-sector writes of two fabric epochs observed out of order

MODEL_RUNS += pipeline_any_order
pipeline_any_order.model := pipeline
pipeline_any_order.set := PROGRAM=0 PUBLISHES_0=1
pipeline_any_order.covers := write charged early|write waits for the head|write stamped parked|fence joins a parked tail|tail with fences closes on activation
pipeline_any_order.expect := pass

MODEL_RUNS += pipeline_same_sector
pipeline_same_sector.model := pipeline
pipeline_same_sector.set := PROGRAM=0 MAX_REQUESTS=6 WRITES_0=2 PUBLISHES_0=1 FENCES_0=3 WRITES_1=0 PUBLISHES_1=0 FENCES_1=0
pipeline_same_sector.covers := hit write charged to the second behind its publish|write charged early behind its own order group|write overtakes an older epoch of its order group|write waits for the head|tail with fences closes on activation
pipeline_same_sector.expect := pass

MODEL_RUNS += pipeline_same_sector_group_lost
pipeline_same_sector_group_lost.model := pipeline
pipeline_same_sector_group_lost.set := $(pipeline_same_sector.set) BUCKETS=2 OLD_TAKES_GROUP=false
pipeline_same_sector_group_lost.covers := none
pipeline_same_sector_group_lost.expect := invariant "same-sector writes across a publish are observed in order" failed

MODEL_RUNS += pipeline_publish_bucket_lost
pipeline_publish_bucket_lost.model := pipeline
pipeline_publish_bucket_lost.set := $(pipeline_same_sector.set) OLD_TAKES_PUBLISH=false
pipeline_publish_bucket_lost.covers := none
pipeline_publish_bucket_lost.expect := invariant "same-sector writes across a publish are observed in order" failed

MODEL_RUNS += pipeline_same_sector_full_count
pipeline_same_sector_full_count.model := pipeline
pipeline_same_sector_full_count.set := PROGRAM=0 MAX_REQUESTS=6 WRITES_0=2 PUBLISHES_0=0 FENCES_0=4 WRITES_1=0 PUBLISHES_1=0 FENCES_1=0 FENCE_MAX=1
pipeline_same_sector_full_count.covers := full fence count closes the tail into the next record|write overtakes an older epoch of its order group|write charged early behind its own order group
pipeline_same_sector_full_count.expect := pass

MODEL_RUNS += pipeline_fence_order_point
pipeline_fence_order_point.model := pipeline
pipeline_fence_order_point.set := $(pipeline_same_sector_full_count.set) FENCE_ORDER_POINT=true
pipeline_fence_order_point.covers := none
pipeline_fence_order_point.expect := hit write with no unretired publish before it

MODEL_RUNS += pipeline_after_publish
pipeline_after_publish.model := pipeline
pipeline_after_publish.set := PROGRAM=0 WRITES_0=1 PUBLISHES_0=2 FENCES_0=1 WRITES_1=0 PUBLISHES_1=0 FENCES_1=0 BUCKETS=2
pipeline_after_publish.covers := write counted in a slot counter|hit write counted in a slot counter|publish counted in a slot counter|publish opens a counted tail behind a counted epoch|slot counter moves into go1|slot counter moves into go1 behind a counted epoch
pipeline_after_publish.expect := pass

MODEL_RUNS += pipeline_go2_busy
pipeline_go2_busy.model := pipeline
pipeline_go2_busy.set := $(pipeline_after_publish.set) SLOT_COUNTERS=false
pipeline_go2_busy.covers := none
pipeline_go2_busy.expect := invariant "no write after a publish is parked while the old depth is 2 or more" failed

MODEL_RUNS += pipeline_charge_before_publish
pipeline_charge_before_publish.model := pipeline
pipeline_charge_before_publish.set := $(pipeline_after_publish.set) SLOT_COUNTERS=false AFTER_COUNTER=false
pipeline_charge_before_publish.covers := none
pipeline_charge_before_publish.expect := invariant "no write after a publish is counted in an epoch up to that publish" failed

MODEL_RUNS += pipeline_go2_left_idle
pipeline_go2_left_idle.model := pipeline
pipeline_go2_left_idle.set := PROGRAM=0 WRITES_0=0 PUBLISHES_0=2 FENCES_0=1 WRITES_1=0 PUBLISHES_1=0 FENCES_1=0 SLOT_COUNTERS=false AFTER_REATTACH=false
pipeline_go2_left_idle.covers := none
pipeline_go2_left_idle.expect := invariant "go2 is in use while the old depth is 2 or more" failed

MODEL_RUNS += pipeline_after_publish_writes
pipeline_after_publish_writes.model := pipeline
pipeline_after_publish_writes.set := PROGRAM=0 WRITES_0=2 PUBLISHES_0=2 FENCES_0=0 WRITES_1=0 PUBLISHES_1=0 FENCES_1=0 BUCKETS=2
pipeline_after_publish_writes.covers := write counted in a slot counter|hit write counted in a slot counter|slot counter moves into go1|write waits for the head
pipeline_after_publish_writes.expect := pass

MODEL_RUNS += pipeline_full_count_counted
pipeline_full_count_counted.model := pipeline
pipeline_full_count_counted.set := PROGRAM=0 MAX_REQUESTS=5 WRITES_0=1 PUBLISHES_0=1 FENCES_0=3 WRITES_1=0 PUBLISHES_1=0 FENCES_1=0 FENCE_MAX=1 BUCKETS=2
pipeline_full_count_counted.covers := full fence count opens a counted tail|write counted in a slot counter at an old depth of 0 or 1|slot counter moves into go1 behind a counted epoch|write counted in a slot counter
pipeline_full_count_counted.expect := pass

MODEL_RUNS += pipeline_full_count_go2
pipeline_full_count_go2.model := pipeline
pipeline_full_count_go2.set := $(pipeline_full_count_counted.set) SLOT_COUNTERS=false
pipeline_full_count_go2.covers := none
pipeline_full_count_go2.expect := invariant "no write after a publish is parked while the old depth is 2 or more" failed

MODEL_RUNS += pipeline_bank_clash
pipeline_bank_clash.model := pipeline
pipeline_bank_clash.set := PROGRAM=0 WRITES_0=1 PUBLISHES_0=1 FENCES_0=0 WRITES_1=1 PUBLISHES_1=1 FENCES_1=0
pipeline_bank_clash.covers := younger event waits for its bank
pipeline_bank_clash.expect := pass

MODEL_RUNS += pipeline_two_publishes
pipeline_two_publishes.model := pipeline
pipeline_two_publishes.set := PROGRAM=0 WRITES_0=1 PUBLISHES_0=2 FENCES_0=0 WRITES_1=0 PUBLISHES_1=1 FENCES_1=0
pipeline_two_publishes.covers := younger event waits for its bank
pipeline_two_publishes.expect := pass

MODEL_RUNS += pipeline_two_publishes_fence
pipeline_two_publishes_fence.model := pipeline
pipeline_two_publishes_fence.set := PROGRAM=0 WRITES_0=1 PUBLISHES_0=2 FENCES_0=1 WRITES_1=0 PUBLISHES_1=1 FENCES_1=0
pipeline_two_publishes_fence.covers := younger event waits for its bank
pipeline_two_publishes_fence.expect := pass

MODEL_RUNS += pipeline_release_wrong_epoch
pipeline_release_wrong_epoch.model := pipeline
pipeline_release_wrong_epoch.set := PROGRAM=0 WRITES_0=1 PUBLISHES_0=1 FENCES_0=0 WRITES_1=0 PUBLISHES_1=1 FENCES_1=0 RELEASE_SLOT_SHIFT=1
pipeline_release_wrong_epoch.covers := none
pipeline_release_wrong_epoch.expect := release by stream reached a publish of another epoch

MODEL_RUNS += pipeline_wake_window
pipeline_wake_window.model := pipeline
pipeline_wake_window.set := PROGRAM=1
pipeline_wake_window.covers := write stamped parked
pipeline_wake_window.expect := pass

MODEL_RUNS += pipeline_wake_no_rule
pipeline_wake_no_rule.model := pipeline
pipeline_wake_no_rule.set := PROGRAM=1 SAME_CYCLE_WAKE=false
pipeline_wake_no_rule.covers := none
pipeline_wake_no_rule.expect := invariant "no entry waits on an epoch that has already moved" failed

MODEL_RUNS += pipeline_retire_gap
pipeline_retire_gap.model := pipeline
pipeline_retire_gap.set := PROGRAM=3
pipeline_retire_gap.covers := none
pipeline_retire_gap.expect := pass

MODEL_RUNS += pipeline_retire_no_gap
pipeline_retire_no_gap.model := pipeline
pipeline_retire_no_gap.set := PROGRAM=3 RETIRE_GAP=false
pipeline_retire_no_gap.covers := none
pipeline_retire_no_gap.expect := retired an open head

MODEL_RUNS += pipeline_ring
pipeline_ring.model := pipeline
pipeline_ring.set := PROGRAM=2 ENTRIES=4
pipeline_ring.covers := prefetch read issued|prefetch forwarded from the write queue|ring write queue full
pipeline_ring.expect := pass

MODEL_RUNS += pipeline_ring_no_valid
pipeline_ring_no_valid.model := pipeline
pipeline_ring_no_valid.set := PROGRAM=2 ENTRIES=4 PREFETCH_VALID=false
pipeline_ring_no_valid.covers := none
pipeline_ring_no_valid.expect := prefetched record does not match the epoch it stands for

MODEL_RUNS += pipeline_ring_queue_hold
pipeline_ring_queue_hold.model := pipeline
pipeline_ring_queue_hold.set := PROGRAM=2 ENTRIES=4 WQ_DEPTH=1
pipeline_ring_queue_hold.covers := publish held by a full ring write queue|order_hold set
pipeline_ring_queue_hold.expect := pass

MODEL_RUNS += pipeline_ring_queue_no_hold
pipeline_ring_queue_no_hold.model := pipeline
pipeline_ring_queue_no_hold.set := PROGRAM=2 ENTRIES=4 WQ_DEPTH=1 RING_QUEUE_HOLD=false
pipeline_ring_queue_no_hold.covers := none
pipeline_ring_queue_no_hold.expect := ring record lost

MODEL_RUNS += pipeline_fence_full
pipeline_fence_full.model := pipeline
pipeline_fence_full.set := PROGRAM=5 MAX_REQUESTS=8 FENCE_MAX=1
pipeline_fence_full.covers := full fence count closes the tail into the next record|full fence count closes the tail into the ring|fence with a full count held in the last epoch
pipeline_fence_full.expect := pass

MODEL_RUNS += pipeline_fence_full_queue_hold
pipeline_fence_full_queue_hold.model := pipeline
pipeline_fence_full_queue_hold.set := PROGRAM=6 MAX_REQUESTS=6 FENCE_MAX=1 WQ_DEPTH=1
pipeline_fence_full_queue_hold.covers := fence held by a full ring write queue|publish held by a full ring write queue
pipeline_fence_full_queue_hold.expect := pass

MODEL_RUNS += pipeline_arrival_queue
pipeline_arrival_queue.model := pipeline
pipeline_arrival_queue.set := PROGRAM=4 MAX_REQUESTS=6
pipeline_arrival_queue.covers := order_hold set|fence joins a parked tail|tail with fences closes on activation|prefetch read issued
pipeline_arrival_queue.expect := pass
pipeline_arrival_queue.liveness := off

MODEL_RUNS += pipeline_arrival_queue_live
pipeline_arrival_queue_live.model := pipeline
pipeline_arrival_queue_live.set := PROGRAM=7 MAX_REQUESTS=5
pipeline_arrival_queue_live.covers := $(pipeline_arrival_queue.covers)
pipeline_arrival_queue_live.expect := pass

MODEL_RUNS += pipeline_arrival_depth4
pipeline_arrival_depth4.model := pipeline
pipeline_arrival_depth4.set := PROGRAM=4 MAX_REQUESTS=6 QUEUE_DEPTH=4 HOLD_AT=2
pipeline_arrival_depth4.covers := none
pipeline_arrival_depth4.expect := arrival queue overflow

# One rule per run. Each run waits for the one before it, so that make -j
# never starts two verifiers at once.
define model_run
$(MODEL_BUILD)/$(1).log: $(MODEL_DIR)/$($(1).model).m $(MODEL_DIR)/model.mk | $(2)
	@mkdir -p $(MODEL_BUILD)
	@set -e; \
	source=$(MODEL_BUILD)/$(1).m; \
	echo "-- generated by model/model.mk from $$<, run $(1): $($(1).set)" > $$$$source; \
	cat $$< >> $$$$source; \
	for setting in $($(1).set); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\( *$$$$name *:\).*;/\1 $$$$value;/" $$$$source; \
	  grep -q "^ *$$$$name : $$$$value;" $$$$source || { echo "model $(1): no constant $$$$name"; exit 1; }; \
	done; \
	covers='$($(1).covers)'; \
	if [ "$$$$covers" = none ]; then \
	  sed -i '/^ *cover "/d' $$$$source; \
	elif [ "$$$$covers" != all ]; then \
	  keep=$$$$(printf '%s' "$$$$covers" | sed 's/|/\\|/g'); \
	  sed -i "/^ *cover \"\($$$$keep\)\"/b; /^ *cover \"/d" $$$$source; \
	fi; \
	if [ '$($(1).liveness)' = off ]; then \
	  grep -q '^liveness "' $$$$source || { echo "model $(1): no liveness property to leave out"; exit 1; }; \
	  sed -i '/^liveness "/d' $$$$source; \
	fi
	$(RUMUR) --quiet --threads $(if $(filter pass,$($(1).expect)),$(MODEL_THREADS),1) --deadlock-detection $($($(1).model).deadlock) \
	  --pack-state off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 || status=$$$$?; \
	explored=$$$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$(1).out | tail -n 1); \
	expect='$($(1).expect)'; \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ "$$$$expect" = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).out; then \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).out"; exit 1; \
	  fi; \
	  echo "model $(1): pass, $$$$explored"; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF "$$$$expect" $(MODEL_BUILD)/$(1).out; then \
	    echo "model $(1): FAIL, expected the counterexample for: $$$$expect"; exit 1; \
	  fi; \
	  echo "model $(1): counterexample as expected, $$$$explored"; \
	fi; \
	echo "$(1) $$$$explored" > $$@
endef

model_previous :=
$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run),$(if $(model_previous),$(MODEL_BUILD)/$(model_previous).log)))$(eval model_previous := $(run)))

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)
	@cat $^ > $(MODEL_BUILD)/summary.txt
	@echo "model: $(words $(MODEL_RUNS)) runs done, summary in $(MODEL_BUILD)/summary.txt"
