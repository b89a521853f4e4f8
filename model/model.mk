# murphi models and slice cases

MODEL_BUILD := build/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) sh model/run_murphi.sh

REUSE_FAILS := packet placed into the buffer of another posting
PIPELINE_FAILS := differs from the sequential

.PHONY: model model-cex model-cases

model:
	$(MODEL_RUN) message model/msr_message.m pass
	$(MODEL_RUN) message_reuse_rule model/msr_message.m "$(REUSE_FAILS)" EVERY_USE=false
	$(MODEL_RUN) lane_pipeline model/msr_lane_pipeline.m pass
	$(MODEL_RUN) lane_pipeline_r9 model/msr_lane_pipeline.m "$(PIPELINE_FAILS)" \
	  REGISTERED_READ=true POSTINGS=false
	$(MODEL_RUN) lane_pipeline_no_hold model/msr_lane_pipeline.m "$(PIPELINE_FAILS)" \
	  POSTING_HOLD=false OPS=3
	$(MODEL_RUN) lane_pipeline_pick_at_c model/msr_lane_pipeline.m "$(PIPELINE_FAILS)" \
	  PICK_AT_R=false OPS=3

# one thread, so that each saved trace is a shortest one
model-cex:
	MODEL_THREADS=1 $(MODEL_RUN) message_reuse_rule model/msr_message.m "$(REUSE_FAILS)" \
	  EVERY_USE=false
	MODEL_THREADS=1 $(MODEL_RUN) lane_pipeline_r9 model/msr_lane_pipeline.m "$(PIPELINE_FAILS)" \
	  REGISTERED_READ=true POSTINGS=false
	MODEL_THREADS=1 $(MODEL_RUN) lane_pipeline_no_hold model/msr_lane_pipeline.m "$(PIPELINE_FAILS)" \
	  POSTING_HOLD=false OPS=3
	MODEL_THREADS=1 $(MODEL_RUN) lane_pipeline_pick_at_c model/msr_lane_pipeline.m "$(PIPELINE_FAILS)" \
	  PICK_AT_R=false OPS=3
	for name in message_reuse_rule lane_pipeline_r9 lane_pipeline_no_hold lane_pipeline_pick_at_c; do \
	  { echo "# counterexample of $$name, written by make model-cex"; \
	    cat $(MODEL_BUILD)/$$name.cex; } > model/cex/$$name.txt; \
	done

model-cases:
	rm -rf $(MODEL_BUILD)/cases
	python3 model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r $(MODEL_BUILD)/cases tests/cases
	for case in $$(grep -v '^#' tests/cases/index.txt); do \
	  python3 model/msr_model.py --check tests/cases/$$case > /dev/null || exit 1; \
	done
	@echo "model-cases: committed cases are current"
