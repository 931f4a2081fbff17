# ==============================================================================
# model.mk  Murphi model checks, run by make model
# ==============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(abspath $(MODEL_DIR)/../../build/model)

# The limit leaves room for the three-slot pipeline run on a loaded machine.
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 900
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# Constants of the models that a run may override (FAULT 0 is the design)
ORDER_FAULT      ?= 0
PIPE_FAULT       ?= 0
PIPE_EARLY_CLOSE ?= 0

.PHONY: model model-order model-pipe model-pipe-2slot model-early-close

# ------------------------------------------------------------------------------
# One model run: $(1) run name, $(2) source, $(3) sed edits of its constants
# ------------------------------------------------------------------------------

define model_run
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off \
	      --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1) started $$(date -u '+%Y-%m-%d %H:%M UTC')"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo "model: $(1) $$(grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')"; \
	echo "model: $(1) wall time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) FAILED, ran past $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | sed -n 3p; \
	  echo "model: $(1) FAILED, trace in $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1) passed"
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

ORDER_EDITS := -e 's/^\(  FAULT *: *\)[0-9]*;/\1$(ORDER_FAULT);/'
PIPE_EDITS  := -e 's/^\(  FAULT *: *\)[0-9]*;/\1$(PIPE_FAULT);/' \
               -e 's/^\(  EARLY_CLOSE *: *\)[0-9]*;/\1$(PIPE_EARLY_CLOSE);/'
TWO_SLOTS   := -e 's/^\(  SLOTS *: *\)[0-9]*;/\12;/'
ECO_CLOSE   := -e 's/^\(  EARLY_CLOSE *: *\)[0-9]*;/\11;/'

# The runs of make model follow one another, so that make -j never runs two
# four-thread verifiers at once.
model:
	$(call model_run,wcb_order,$(MODEL_DIR)/wcb_order.m,$(ORDER_EDITS))
	$(call model_run,wcb_pipe,$(MODEL_DIR)/wcb_pipe.m,$(PIPE_EDITS))
	$(call model_run,wcb_pipe_2slot,$(MODEL_DIR)/wcb_pipe.m,$(PIPE_EDITS) $(TWO_SLOTS))

model-order:
	$(call model_run,wcb_order,$(MODEL_DIR)/wcb_order.m,$(ORDER_EDITS))

model-pipe:
	$(call model_run,wcb_pipe,$(MODEL_DIR)/wcb_pipe.m,$(PIPE_EDITS))

# Two slots reach the stall windows within four beats.
model-pipe-2slot:
	$(call model_run,wcb_pipe_2slot,$(MODEL_DIR)/wcb_pipe.m,$(PIPE_EDITS) $(TWO_SLOTS))

# Early-close change (ECO 1), outside make model
model-early-close:
	$(call model_run,wcb_pipe_early_close,$(MODEL_DIR)/wcb_pipe.m,$(PIPE_EDITS) $(TWO_SLOTS) $(ECO_CLOSE))
