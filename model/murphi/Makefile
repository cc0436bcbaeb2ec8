BUILD ?= ../../build/murphi
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIME_LIMIT ?= 300

models := swap_messages partition_pipeline partition_pipeline_3bins \
  partition_pipeline_appends
variants := swap_messages_close_at_entry partition_pipeline_walk_after_write \
  partition_pipeline_skip_walk_stall partition_pipeline_skip_record_busy \
  partition_pipeline_append_by_count

.PHONY: model counterexamples long clean
.SECONDARY:

model: $(models:%=$(BUILD)/%.log)

# each variant reproduces one counterexample, so its run must fail
counterexamples: $(variants:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# two batches never append, so that run drops the cover points of appends
$(BUILD)/partition_pipeline_3bins.m: partition_pipeline.m | $(BUILD)
	sed -e 's/^  BINS: 2;/  BINS: 3;/' -e 's/^  BATCHES: 3;/  BATCHES: 2;/' \
	  -e '/cover "a batch appended behind/d' \
	  -e '/cover "an appended batch replayed"/d' \
	  -e '/cover "a triangle waits for a pick from its buffer"/d' $< > $@

# three slices for an appended batch of two triangles, and four output FIFO
# entries so that replay picks in every cycle
appends := -e 's/^  SLICES: 2;/  SLICES: 3;/' -e 's/^  OUT_DEPTH: 2;/  OUT_DEPTH: 4;/' \
  -e 's/^  APPEND_FREE: true;/  APPEND_FREE: false;/'

$(BUILD)/partition_pipeline_appends.m: partition_pipeline.m | $(BUILD)
	sed $(appends) $< > $@

# its liveness check alone takes about three minutes on one thread
$(BUILD)/partition_pipeline_appends.log: TIME_LIMIT = 900

# four batches append behind an appended batch, which takes about half an
# hour on two threads even without the liveness check
long: $(BUILD)/partition_pipeline_appends_4batches.log

$(BUILD)/partition_pipeline_appends_4batches.m: partition_pipeline.m | $(BUILD)
	sed $(appends) -e 's/^  BATCHES: 3;/  BATCHES: 4;/' -e '/^liveness "every run drains"/,$$d' \
	  -e '/cover "a batch appended behind a long replay"/a\          cover "a batch appended behind an appended batch" append & old_top[old_newer] > 1;' \
	  $< > $@

$(BUILD)/partition_pipeline_appends_4batches.log: TIME_LIMIT = 3600

$(BUILD)/swap_messages_close_at_entry.m: swap_messages.m | $(BUILD)
	sed -e 's/^  CLOSE_AT_ENTRY: false;/  CLOSE_AT_ENTRY: true;/' $< > $@

$(BUILD)/partition_pipeline_walk_after_write.m: partition_pipeline.m | $(BUILD)
	sed -e 's/^  WALK_AFTER_WRITE: false;/  WALK_AFTER_WRITE: true;/' $< > $@

$(BUILD)/partition_pipeline_skip_walk_stall.m: partition_pipeline.m | $(BUILD)
	sed -e 's/^  SKIP_WALK_STALL: false;/  SKIP_WALK_STALL: true;/' $< > $@

$(BUILD)/partition_pipeline_skip_record_busy.m: partition_pipeline.m | $(BUILD)
	sed -e 's/^  SKIP_RECORD_BUSY: false;/  SKIP_RECORD_BUSY: true;/' $< > $@

$(BUILD)/partition_pipeline_append_by_count.m: partition_pipeline.m | $(BUILD)
	sed $(appends) -e 's/^  APPEND_BY_COUNT: false;/  APPEND_BY_COUNT: true;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@ | tail -1

$(BUILD)/%.fail: $(BUILD)/%
	! timeout $(TIME_LIMIT) $< > $@.tmp 2>&1
	grep -A2 'error trace for' $@.tmp | tail -1
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
