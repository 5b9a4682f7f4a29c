# Model checks of the merge protocol (rumur), run outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_CHECK = sh $(MODEL_DIR)/check.sh

.PHONY: model model-pass model-faults

model: model-pass model-faults

# the design as specified, the engine hand-off alternative, and two flows to
# a bounded depth
model-pass:
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) merge_messages
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) merge_messages_handoff HANDOFF=1
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) merge_messages_two_flows FLOWS=2 --bound 16
	$(MODEL_CHECK) merge_pipeline $(MODEL_BUILD) merge_pipeline

# every counterexample found while writing the models must still be found
model-faults:
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_waiting_cut_through WAITING_PARKS=false \
	  --expect "parked copies lie ahead of the expected sequence"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_stale_lookup LOOKUP_CANCEL=false \
	  --expect "parked copies lie ahead of the expected sequence"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_read_before_write READ_AFTER_WRITE=false \
	  --expect "park write for a slot not reserved for it"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_handoff_behind HANDOFF=2 \
	  --expect "parked copies lie ahead of the expected sequence"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_marker_kept MARKER_REPLACE=false \
	  --expect "delay measured against another cell's first copy"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_short_hold HOLD_COVERS_DELAY=false \
	  --expect "released a cell twice"
	$(MODEL_CHECK) merge_messages $(MODEL_BUILD) fault_run_kept RUN_CLEAR=false \
	  --expect "a run holds one copy of each of its sequences"
	$(MODEL_CHECK) merge_pipeline $(MODEL_BUILD) fault_no_result_forward FORWARD_RESULT=false \
	  --expect "compare stage judged a header on a stale entry"
	$(MODEL_CHECK) merge_pipeline $(MODEL_BUILD) fault_read_at_write_edge FORWARD_WRITTEN=false \
	  --expect "compare stage judged a header on a stale entry"
	$(MODEL_CHECK) merge_pipeline $(MODEL_BUILD) fault_no_handback_forward FORWARD_HANDBACK=false \
	  --expect "compare stage judged a header on a stale entry"
	$(MODEL_CHECK) merge_pipeline $(MODEL_BUILD) fault_planes_apart MERGE_PLANES=false \
	  --expect "compare stage judged a header on a stale entry"
	$(MODEL_CHECK) merge_pipeline $(MODEL_BUILD) fault_engine_first ENGINE_PORT_LAST=false \
	  --expect "egress FIFO written out of decision order"
	$(MODEL_CHECK) merge_pipeline $(MODEL_BUILD) fault_short_stop STOP_ROOM=4 \
	  --expect "egress FIFO overflow"
	$(MODEL_CHECK) merge_pipeline $(MODEL_BUILD) fault_landing_engine_early LANDING=1 DEPTH=8 STOP_ROOM=8 LANDING_ENGINE=false \
	  --expect "egress FIFO written out of decision order"
