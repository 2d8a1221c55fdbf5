MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_RUNS := messages pipeline pipeline_tiles

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  echo "model $$run"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$run > $$log 2>&1; \
	  code=$$?; \
	  grep -a -v "^[[:space:]]*thread\|liveness constraints\|constraints remaining" $$log | sed -n '/Status:/,$$p'; \
	  if [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$run FAILED (exit $$code, see $$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# the tile configuration is the pipeline model with channel-major tokens enabled
$(MODEL_BUILD)/pipeline_tiles.m: model/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  TILE_TOKENS: false;/  TILE_TOKENS: true;/' $< > $@
	grep -q '^  TILE_TOKENS: true;' $@

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
