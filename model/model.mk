# Model checks of the merge protocol (rumur), run outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_CHECK = sh $(MODEL_DIR)/check.sh

.PHONY: model model-pass model-faults

model: model-pass model-faults

# design as specified, and the engine hand-off alternative
model-pass:
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD)
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) merge_messages_handoff HANDOFF=1

# every counterexample found while writing the models must still be found
model-faults:
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_waiting_cut_through WAITING_PARKS=false \
	  "parked copies lie ahead of the expected sequence"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_stale_lookup LOOKUP_CANCEL=false \
	  "parked copies lie ahead of the expected sequence"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_read_before_write READ_AFTER_WRITE=false \
	  "park write for a slot not reserved for it"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_handoff_behind HANDOFF=2 \
	  "parked copies lie ahead of the expected sequence"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_marker_kept MARKER_REPLACE=false \
	  "delay measured against another cell's first copy"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_short_hold HOLD_COVERS_DELAY=false \
	  "released a cell twice"
