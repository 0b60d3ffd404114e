# Protocol models

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4

.PHONY: model

model: $(MODEL_BUILD)/lane_align.log

$(MODEL_BUILD)/lane_align.c: model/lane_align.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/lane_align: $(MODEL_BUILD)/lane_align.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run past five minutes fails like an error
$(MODEL_BUILD)/lane_align.log: $(MODEL_BUILD)/lane_align
	@echo "model: checking the lane alignment protocol"
	timeout 300 $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep "rules fired in" $@ | tail -1
