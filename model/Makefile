# Murphi models of the ordering protocol, run with rumur into build/model

OUT ?= $(abspath $(CURDIR)/../build/model)
export OUT

.PHONY: all messages pipeline pipeline_base pipeline_waves pipeline_combine_off bad check
.NOTPARALLEL:

all: messages pipeline pipeline_base pipeline_waves pipeline_combine_off bad

messages:
	sh check.sh messages

pipeline:
	sh check.sh pipeline

pipeline_base:
	sh check.sh pipeline WRITE_COMBINING=0

pipeline_waves:
	sh check.sh pipeline WRITE_COMBINING=0 WAVES=2 LINES=1

# CTRL.COMBINE_OFF doubles the stores offered in each cycle, so it runs on one line to stay under
# five minutes. A wave's youngest entry on another line is then never met while the bit changes.
pipeline_combine_off:
	sh check.sh pipeline COMBINE_OFF_INPUT=1 LINES=1

# One model with constants changed, for example
# make check MODEL=pipeline SET="BYPASS_STORE_AHEAD=0"
check:
	sh check.sh $(MODEL) $(SET)

# Each rule that the models check, taken out, must give a counterexample. Commas separate the
# constants set after the colon. The pipeline model's hold of a matched entry is left out: its
# cycle timing already keeps a freed entry from reuse until matched lookups have read it, so the
# hold gives no counterexample there.
BAD_INPUTS := messages:RELEASE_WAITS_FOR_ACK=0 messages:L1_FIRST_ACK_IN_DRAIN_ORDER=0 \
  messages:L1_RELEASE_RULE=0 messages:HOLD_MATCHED_ENTRY=0 pipeline:MERGE_BLOCKED_BY_LOOKUP=0 \
  pipeline:CANDIDATE_RECHECKED=0 pipeline:BYPASS_STORE_AHEAD=0 \
  pipeline:FLAGS_READ_THROUGH_DECISION=0 pipeline:OWN_ENTRY_NOT_ELIGIBLE=0 \
  pipeline:TARGET_FLAG_RESTORED=0 pipeline:MERGE_NOT_COUNTED=0 pipeline:CREDIT_COUNTS_PICK=0 \
  pipeline:COMBINE_OFF_INPUT=1,LINES=1,COMBINE_OFF_STOPS_MERGE=0
bad:
	@failed=0; \
	for input in $(BAD_INPUTS); do \
	  if output=$$(sh check.sh $${input%%:*} $$(echo "$${input#*:}" | tr , ' ') 2>&1); then \
	    echo "$$input: no counterexample, which there must be"; failed=$$((failed + 1)); \
	  elif echo "$$output" | grep -q "error trace for"; then \
	    echo "$$input: counterexample found, as it must be"; \
	  else \
	    echo "$$input: failed without a counterexample"; echo "$$output" | tail -n 3; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
