BUILD := ../build/models

MESSAGES_FAULTS := 1 2 3 4
PIPELINE_FAULTS := 1 2 3 4 5 6 7

.PHONY: all model messages pipeline faults messages-faults pipeline-faults clean

all: model

model: messages pipeline

messages:
	./run_model.sh tl1_messages 0 $(BUILD)

pipeline:
	./run_model.sh tl1_pipeline 0 $(BUILD)

# every broken variant must be caught
faults: messages-faults pipeline-faults

messages-faults:
	@failed=0; for fault in $(MESSAGES_FAULTS); do ./run_model.sh tl1_messages $$fault $(BUILD) || failed=1; done; exit $$failed

pipeline-faults:
	@failed=0; for fault in $(PIPELINE_FAULTS); do ./run_model.sh tl1_pipeline $$fault $(BUILD) || failed=1; done; exit $$failed

clean:
	rm -rf $(BUILD)
