# DRAM rule checker alone, between a behavioural walker with several
# transactions in flight and a reordering DRAM controller. The legal runs in
# tests/cases/dram_rules_traffic/legal.txt must be quiet, and each illegal
# variant in variants.txt must report its rule part as the first error.

DRAM_TRAFFIC_JOBS ?= 2

.PHONY: dram-rules-traffic

dram-rules-traffic:
	DRAM_TRAFFIC_JOBS=$(DRAM_TRAFFIC_JOBS) bash scripts/dram_rules_traffic.sh
