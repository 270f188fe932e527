MODEL_MK := $(lastword $(MAKEFILE_LIST))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) sh model/run.sh

# A run with a constant switched on removes one rule of the specification and
# passes only when the check named after it fires.

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/results

	@# MESSAGE MODEL
	@$(MODEL_RUN) messages messages pass
	@$(MODEL_RUN) messages messages_three pass LOOKUPS=3 MISS_ENTRIES=3 CORE_RESET=false
	@$(MODEL_RUN) messages messages_stream pass STREAM=true LOOKUPS=3 MISS_ENTRIES=3
	@$(MODEL_RUN) messages messages_stale_takes_waiters "older than an invalidation" STALE_TAKES_WAITERS=true
	@$(MODEL_RUN) messages messages_stale_writes "older than an invalidation" STALE_WRITES=true
	@$(MODEL_RUN) messages messages_ready_during_inv "older than an invalidation" READY_DURING_INV=true
	@$(MODEL_RUN) messages messages_queue_no_merge "one current walk per page\\|no page in two ways" QUEUE_NO_MERGE=true
	@$(MODEL_RUN) messages messages_no_refill_check "one current walk per page\\|no page in two ways" NO_REFILL_CHECK=true
	@$(MODEL_RUN) messages messages_l2_keeps_reads "walk response" L2_KEEPS_READS=true
	@$(MODEL_RUN) messages messages_l1_keeps_requests "held by the block" L1_KEEPS_REQUESTS=true
	@$(MODEL_RUN) messages messages_cache_cleared_at_write "older than an invalidation" CACHE_CLEARED_AT_WRITE=true
	@$(MODEL_RUN) messages messages_stream_restart "every accepted lookup is answered" STREAM=true RESTART_ON_INV=true

	@# PIPELINE MODEL
	@$(MODEL_RUN) pipeline pipeline pass
	@$(MODEL_RUN) pipeline pipeline_stream pass STREAM=true
	@$(MODEL_RUN) pipeline pipeline_release_at_handshake "one current walk per page\\|no page in two ways" RELEASE_AT_HANDSHAKE=true
	@$(MODEL_RUN) pipeline pipeline_stale_fill_releases "one current walk per page\\|no page in two ways" STALE_FILL_RELEASES=true
	@$(MODEL_RUN) pipeline pipeline_window2 "one current walk per page\\|no page in two ways" WINDOW=2
	@$(MODEL_RUN) pipeline pipeline_hit_wins_replacement "took one way" HIT_WINS_REPLACEMENT=true
	@$(MODEL_RUN) pipeline pipeline_stale_delay3 "older than an invalidation" STALE_DELAY=3
	@$(MODEL_RUN) pipeline pipeline_ready_during_inv "older than an invalidation" READY_DURING_INV=true
	@$(MODEL_RUN) pipeline pipeline_stream_inv_first "every accepted lookup is answered" STREAM=true INV_BEFORE_DONE=true

	@# SUMMARY
	@passed=$$(grep -c ': pass' $(MODEL_BUILD)/results); \
	 total=$$(grep -c -F '@$$(MODEL_RUN) ' $(MODEL_MK)); \
	 failed=$$((total - passed)); \
	 echo "model: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0
