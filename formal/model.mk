# ordering protocol models, run outside CI

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_MEMORY_KB ?= 4194304
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_DEADLOCK_gsoa_messages = stuck
MODEL_DEADLOCK_gsoa_merge_pipeline = stuttering

# The pipeline model runs three invocations on two slices, of up to three
# triangles each, because four invocations took about five minutes with two
# triangles and a queue of two. It leaves out orders that need four, such as an
# empty invocation between two others on one slice behind an invocation on the
# other. Readies held low let three invocations on one slice wait in the same way.

# configurations: model file and the constants that differ from the file
MODEL_FILE_messages-base = gsoa_messages
MODEL_SET_messages-base =
MODEL_FILE_messages-eco_b = gsoa_messages
MODEL_SET_messages-eco_b = ECO_B=true
MODEL_FILE_pipeline-base = gsoa_merge_pipeline
MODEL_SET_pipeline-base =
MODEL_FILE_pipeline-eco_a = gsoa_merge_pipeline
MODEL_SET_pipeline-eco_a = ECO_A=true

# seeded faults and the failure that each must produce
MODEL_FILE_messages-table-one-free = gsoa_messages
MODEL_SET_messages-table-one-free = TABLE_ONE_FREE=true
MODEL_EXPECT_messages-table-one-free = invocation table overflow
MODEL_FILE_pipeline-marker-load-slot = gsoa_merge_pipeline
MODEL_SET_pipeline-marker-load-slot = MARKER_LOAD_SLOT=true
MODEL_EXPECT_pipeline-marker-load-slot = cycle lost at the output

# the input buffer before trailing markers, in which every marker takes a slot
MODEL_FILE_pipeline-marker-own-slot = gsoa_merge_pipeline
MODEL_SET_pipeline-marker-own-slot = MARKER_OWN_SLOT=true
MODEL_EXPECT_pipeline-marker-own-slot = cycle lost at the output

# the input buffer before the head marker's pop made a full buffer ready
MODEL_FILE_pipeline-no-head-pop-ready = gsoa_merge_pipeline
MODEL_SET_pipeline-no-head-pop-ready = HEAD_POP_READY=false
MODEL_EXPECT_pipeline-no-head-pop-ready = cycle lost at the output

# a full buffer made ready by a head marker whatever token the next cycle holds
MODEL_FILE_pipeline-head-pop-any-token = gsoa_merge_pipeline
MODEL_SET_pipeline-head-pop-any-token = HEAD_POP_ANY_TOKEN=true
MODEL_EXPECT_pipeline-head-pop-any-token = input buffer overflow

# the triangle queue before the folds, in which every marker is queued, and each fold alone
MODEL_FILE_pipeline-queue-no-fold = gsoa_merge_pipeline
MODEL_SET_pipeline-queue-no-fold = CLOSE_FOLD=false TRAILING_FOLD=false
MODEL_EXPECT_pipeline-queue-no-fold = cycle lost at the output
MODEL_FILE_pipeline-queue-no-close-fold = gsoa_merge_pipeline
MODEL_SET_pipeline-queue-no-close-fold = CLOSE_FOLD=false
MODEL_EXPECT_pipeline-queue-no-close-fold = cycle lost at the output
MODEL_FILE_pipeline-queue-no-trailing-fold = gsoa_merge_pipeline
MODEL_SET_pipeline-queue-no-trailing-fold = TRAILING_FOLD=false
MODEL_EXPECT_pipeline-queue-no-trailing-fold = cycle lost at the output

# slices that form a first triangle in the cycle after the entry that closed
# the invocation before it, faster than the strip converter can
MODEL_FILE_pipeline-unspaced-first-triangle = gsoa_merge_pipeline
MODEL_SET_pipeline-unspaced-first-triangle = FIRST_TRIANGLE_SPACING=false
MODEL_EXPECT_pipeline-unspaced-first-triangle = cycle lost at the output

# the first wording of the switch rule, which also owed a load to a token still in the FIFO; the design
# takes one token a cycle into its registers, and the specification was settled on that.
# A token waits a cycle in the FIFO behind an empty next register only when two invocations
# retire in one cycle with two tokens queued, so this run needs four invocations, and it keeps
# two triangles and queues of two to stay well inside the time-out.
MODEL_FILE_pipeline-first-switch-rule = gsoa_merge_pipeline
MODEL_SET_pipeline-first-switch-rule = WAITING_TOKEN_OWES=true INVOCATIONS=4 MAX_TRIANGLES=2 QUEUE_SIZE=2
MODEL_EXPECT_pipeline-first-switch-rule = cycle lost at the output

MODEL_RUNS = messages-base messages-eco_b pipeline-base pipeline-eco_a
MODEL_BAD_RUNS = messages-table-one-free pipeline-marker-load-slot pipeline-marker-own-slot pipeline-no-head-pop-ready \
  pipeline-head-pop-any-token pipeline-queue-no-fold pipeline-queue-no-close-fold pipeline-queue-no-trailing-fold \
  pipeline-unspaced-first-triangle pipeline-first-switch-rule

.PHONY: model model-bad

# Every configuration is run, and the target fails if any of them did.
model:
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory model-run-$$run || failed=1; \
	done; \
	exit $$failed

# A seeded fault passes only when its checker reports the expected failure.
model-bad:
	@failed=0; \
	$(foreach run,$(MODEL_BAD_RUNS), \
	if $(MAKE) --no-print-directory model-run-$(run); then \
	  echo "$(run): the seeded fault was not caught"; \
	  failed=1; \
	elif grep -qF "$(MODEL_EXPECT_$(run))" $(MODEL_DIR)/$(run)/verdict; then \
	  echo "$(run): caught as expected"; \
	else \
	  echo "$(run): failed for another reason than the seeded fault"; \
	  failed=1; \
	fi;) \
	exit $$failed

model-run-%:
	@dir=$(MODEL_DIR)/$*; \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	verdict() { echo "$$1" | tee $$dir/verdict; }; \
	test -n "$(MODEL_FILE_$*)" || { verdict "$*: FAIL, no such configuration"; exit 1; }; \
	cp formal/$(MODEL_FILE_$*).m $$dir/model.m; \
	for setting in $(MODEL_SET_$*); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: [a-z0-9]*;$$/  $$name: $$value;/" $$dir/model.m; \
	  grep -q "^  $$name: $$value;$$" $$dir/model.m || { verdict "$*: FAIL, constant $$name not set"; exit 1; }; \
	done; \
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$(MODEL_FILE_$*)) \
	  --output $$dir/model.c $$dir/model.m > $$dir/rumur.log 2>&1 || { verdict "$*: FAIL, rumur: $$(head -n 1 $$dir/rumur.log)"; exit 1; }; \
	$(MODEL_CC) -O2 -mcx16 -pthread -o $$dir/checker $$dir/model.c > $$dir/cc.log 2>&1 || { verdict "$*: FAIL, compiler: $$(head -n 1 $$dir/cc.log)"; exit 1; }; \
	start=$$(date +%s%N); \
	code=0; \
	( ulimit -v $(MODEL_MEMORY_KB); exec timeout $(MODEL_TIMEOUT) $$dir/checker ) > $$dir/checker.log 2>&1 || code=$$?; \
	seconds=$$(( ($$(date +%s%N) - start) / 1000000000 )); \
	explored=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in .*/\1/p' $$dir/checker.log); \
	error=$$(awk '/error trace for the error:/ { getline; getline; sub(/^[[:space:]]*/, ""); print; exit }' $$dir/checker.log); \
	figures="$${explored:-no} states, $$seconds s"; \
	if [ $$code -eq 124 ]; then \
	  verdict "$*: FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$code -eq 0 ] && [ -n "$$explored" ] && grep -q '^[[:space:]]*No error found\.' $$dir/checker.log; then \
	  verdict "$*: pass, $$figures"; \
	elif [ -n "$$error" ]; then \
	  verdict "$*: FAIL, $$error, $$figures"; exit 1; \
	else \
	  verdict "$*: FAIL, unparsed result with exit code $$code, $$figures"; exit 1; \
	fi
