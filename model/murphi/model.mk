# Murphi models of the miss and replay protocol and of the tag pipeline.
# Included by the top Makefile. Runs outside CI.

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/model
MODEL_THREADS ?= 2
MODEL_RUN := MODEL_THREADS=$(MODEL_THREADS) sh $(MODEL_DIR)/run_model.sh

PROTOCOL_M := $(MODEL_DIR)/protocol.m
PIPELINE_M := $(MODEL_DIR)/pipeline.m

# Checked sizes
MODEL_PASS := protocol pipeline pipeline_three_subtris

# Planted faults, each with the error that must report it
PROTOCOL_FAULT_1 := row data from another lattice
PROTOCOL_FAULT_2 := L1 id reused while outstanding
PROTOCOL_FAULT_3 := an outstanding L1 id belongs to a filling slot
PROTOCOL_FAULT_4 := row read from stale or unwritten words
PROTOCOL_FAULT_5 := a slot is locked by exactly the hits that wait on it
PROTOCOL_FAULT_6 := replay of a hit whose slot is still filling
PROTOCOL_FAULT_7 := row data from another lattice
PIPELINE_FAULT_1 := one edge table entry per subtriangle
PIPELINE_FAULT_2 := tag stage runs with the miss queue full
PIPELINE_FAULT_3 := a hit queued on a filled slot is ready for replay
PIPELINE_FAULT_4 := a replay and a new hit both take the stage 8 register
PIPELINE_FAULT_5 := lock count underflow
PIPELINE_FAULT_6 := agreed level differs from the acceptance-order result

PROTOCOL_FAULTS := $(foreach n,1 2 3 4 5 6 7,model-protocol_fault_$(n))
PIPELINE_FAULTS := $(foreach n,1 2 3 4 5 6,model-pipeline_fault_$(n))
MODEL_FAULTS := $(PROTOCOL_FAULTS:model-%=%) $(PIPELINE_FAULTS:model-%=%)

.PHONY: model model-tool $(addprefix model-,$(MODEL_PASS) $(MODEL_FAULTS))

model-tool:
	@command -v rumur > /dev/null || { [ "$$(id -u)" = 0 ] && apt-get install -y rumur > /dev/null; } || true
	@command -v rumur > /dev/null || { echo "FAIL model: rumur is not installed (Debian package rumur)"; exit 1; }

model-protocol: model-tool
	@$(MODEL_RUN) $(PROTOCOL_M) $(MODEL_OUT) protocol pass

model-pipeline: model-tool
	@$(MODEL_RUN) $(PIPELINE_M) $(MODEL_OUT) pipeline pass

# Three subtriangles on two edge table entries, so that the table replaces
# entries. The miss queue is cut to one entry to stay within five minutes.
model-pipeline_three_subtris: model-tool
	@$(MODEL_RUN) $(PIPELINE_M) $(MODEL_OUT) pipeline_three_subtris pass SUBTRIS=3 QUEUE=1

$(PROTOCOL_FAULTS): model-protocol_fault_%: model-tool
	@$(MODEL_RUN) $(PROTOCOL_M) $(MODEL_OUT) protocol_fault_$* "$(PROTOCOL_FAULT_$*)" BUG=$*

$(PIPELINE_FAULTS): model-pipeline_fault_%: model-tool
	@$(MODEL_RUN) $(PIPELINE_M) $(MODEL_OUT) pipeline_fault_$* "$(PIPELINE_FAULT_$*)" BUG=$*

model: $(addprefix model-,$(MODEL_PASS) $(MODEL_FAULTS))
	@echo "$(words $(MODEL_PASS) $(MODEL_FAULTS)) passed, 0 failed"
