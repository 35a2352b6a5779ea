QUEUE_MODEL_SOURCE := model/murphi/queue_pipeline.m
QUEUE_MODEL_BUILD := build/queue/model
QUEUE_MODEL_THREADS := 4
QUEUE_MODEL_LIMIT := 300

# Two sizes pass with the fixed rules: two queues in four slots, where queues
# meet at an empty pool, and one queue in six slots, where the free lists hold
# two nodes. Each unfixed switch must fail with its own message, so those run
# on one thread to keep the first trace the same.
.PHONY: model-queue
model-queue:
	mkdir -p $(QUEUE_MODEL_BUILD)
	cp $(QUEUE_MODEL_SOURCE) $(QUEUE_MODEL_BUILD)/two_queues.m
	sed -e 's/^  QUEUES : 2;/  QUEUES : 1;/' \
	    -e 's/^  SLOTS : 4;/  SLOTS : 6;/' \
	    -e 's/^  CACHE_SIZE : 4;/  CACHE_SIZE : 6;/' \
	    -e 's/^  THROTTLE_LEVEL : 3;/  THROTTLE_LEVEL : 5;/' \
	    -e 's/^  LINK_REPLAY_REACHABLE : true;/  LINK_REPLAY_REACHABLE : false;/' \
	    -e 's/^  REFILL_OVERLAP_REACHABLE : false;/  REFILL_OVERLAP_REACHABLE : true;/' \
	    $(QUEUE_MODEL_SOURCE) > $(QUEUE_MODEL_BUILD)/six_slots.m
	sed 's/FORWARD_PENDING_WRITE : true/FORWARD_PENDING_WRITE : false/' $(QUEUE_MODEL_SOURCE) > $(QUEUE_MODEL_BUILD)/stale_write.m
	sed 's/TAG_ACTIVATION_WAITS : true/TAG_ACTIVATION_WAITS : false/' $(QUEUE_MODEL_SOURCE) > $(QUEUE_MODEL_BUILD)/early_activation.m
	rumur --threads $(QUEUE_MODEL_THREADS) --output $(QUEUE_MODEL_BUILD)/two_queues.c $(QUEUE_MODEL_BUILD)/two_queues.m
	rumur --threads $(QUEUE_MODEL_THREADS) --output $(QUEUE_MODEL_BUILD)/six_slots.c $(QUEUE_MODEL_BUILD)/six_slots.m
	rumur --threads 1 --output $(QUEUE_MODEL_BUILD)/stale_write.c $(QUEUE_MODEL_BUILD)/stale_write.m
	rumur --threads 1 --output $(QUEUE_MODEL_BUILD)/early_activation.c $(QUEUE_MODEL_BUILD)/early_activation.m
	for variant in two_queues six_slots stale_write early_activation; do \
	  cc -O2 -mcx16 -o $(QUEUE_MODEL_BUILD)/$$variant $(QUEUE_MODEL_BUILD)/$$variant.c -lpthread || exit 1; \
	done
	for variant in two_queues six_slots; do \
	  timeout $(QUEUE_MODEL_LIMIT) $(QUEUE_MODEL_BUILD)/$$variant > $(QUEUE_MODEL_BUILD)/$$variant.log 2>&1; \
	  grep -q 'No error found' $(QUEUE_MODEL_BUILD)/$$variant.log || { tail -40 $(QUEUE_MODEL_BUILD)/$$variant.log; exit 1; }; \
	  echo "$$variant:"; grep 'cover\|states,' $(QUEUE_MODEL_BUILD)/$$variant.log; \
	done
	timeout $(QUEUE_MODEL_LIMIT) $(QUEUE_MODEL_BUILD)/stale_write > $(QUEUE_MODEL_BUILD)/stale_write.log 2>&1; \
	  grep -q 'write built from a stale count' $(QUEUE_MODEL_BUILD)/stale_write.log || { tail -40 $(QUEUE_MODEL_BUILD)/stale_write.log; exit 1; }
	timeout $(QUEUE_MODEL_LIMIT) $(QUEUE_MODEL_BUILD)/early_activation > $(QUEUE_MODEL_BUILD)/early_activation.log 2>&1; \
	  grep -q 'head charged twice' $(QUEUE_MODEL_BUILD)/early_activation.log || { tail -40 $(QUEUE_MODEL_BUILD)/early_activation.log; exit 1; }
	@echo "queue model: both sizes pass, stale write and early activation fail as expected"
