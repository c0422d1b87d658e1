# Murphi models of the ordering protocol, run with rumur into build/model

OUT ?= $(abspath $(CURDIR)/../build/model)
export OUT

.PHONY: all messages pipeline pipeline_base pipeline_waves check
.NOTPARALLEL:

all: messages pipeline pipeline_base pipeline_waves

messages:
	sh check.sh messages

pipeline:
	sh check.sh pipeline

pipeline_base:
	sh check.sh pipeline WRITE_COMBINING=0

pipeline_waves:
	sh check.sh pipeline WRITE_COMBINING=0 WAVES=2 LINES=1

# One model with constants changed, for example
# make check MODEL=pipeline SET="MERGE_CANCELLED_BY_PICK=0"
check:
	sh check.sh $(MODEL) $(SET)
