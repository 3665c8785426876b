include tools/bench.mk

LATENCY_DIR := $(BUILD)/checks/latency
LATENCY_LIMIT := 28
LATENCY_RUNS := commits latency workload late_descriptors
LATENCY_SOURCES = $(ftu_top_RTL) $(wildcard macros/*.sv) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ftu_top.json"))["bench"]["files"]))')

.PHONY: latency

# Latency from the DMA port to the lookup port without backpressure, from
# the bench runs that measure it. Every run goes ahead and the report reads
# what each one printed, so that a failing run still shows its figures.
latency:
	@status=0; \
	for run in $(LATENCY_RUNS); do \
	  ( $(call run_bench,$(LATENCY_DIR)/$$run.log,$(LATENCY_SOURCES),+test=$$run) ) || status=1; \
	done; \
	python3 scripts/latency_report.py $(LATENCY_LIMIT) $(addprefix $(LATENCY_DIR)/,$(addsuffix .log,$(LATENCY_RUNS))) || status=1; \
	exit $$status
