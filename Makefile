# Kelvin-SCE: RTL checks, physical flow and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_JOBS ?= 6

.PHONY: all ci checks bench mutants model pins xcheck model-check bench-methods scoreboard-orders \
        walker-unit walker-unit-negative

all: slice-place top-place

include flow/Makefile.inc
include flow/handoff.mk
include flow/dram_rules.mk
include flow/dram_rules_traffic.mk
include flow/eco.mk
include flow/eco_top.mk
include flow/dram_rules_eco.mk

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# own checks that need no layout
checks: pins xcheck model-check bench-methods walker-unit

pins:
	python3 scripts/check_macro_pins.py

xcheck:
	bash scripts/xcheck.sh

model-check:
	python3 -m model.selftest

# no class method of the top bench writes a pin of the design or a peer's input,
# and each patched copy in tests/cases/bench_methods is caught
bench-methods:
	python3 scripts/check_bench_methods.py
	python3 scripts/check_bench_methods.py --negative tests/cases/bench_methods

# the top bench's scoreboard against the port's writes replayed in other orders
# that the DRAM rules allow, and against broken replays
scoreboard-orders:
	bash scripts/scoreboard_orders.sh

# unit bench of the table walker with its refill, slice models and DRAM model,
# and the patched walkers that its checks must catch
walker-unit:
	bash tests/walker_unit/run.sh rtl build/walker_unit

walker-unit-negative:
	bash tests/walker_unit/negative.sh rtl build/walker_unit_negative

# benches and mutants through the sign-off command, one output folder each
bench:
	signoff run signoff/kelvin_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_slice
	signoff run signoff/kelvin_sce.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_sce

mutants:
	signoff run signoff/kelvin_slice.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_slice
	signoff run signoff/kelvin_sce.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_sce

# protocol and pipeline models, outside CI
model:
	bash formal/run_models.sh

# every level from a clean checkout to GDS, the sign-off command on each, then the own checks
# The top's synthesis runs beside the slice's flow, and the slice's sign-off
# run (3 jobs) beside the top's flow (12 threads), which needs only the
# slice's views. The run identity holds the checksum of every stage of both
# levels, with the machine that made them, because the top can route
# differently on another CPU model. scripts/run_identity compare names the
# stage at which two runs part. Release 1.2's ECO (make eco-final,
# signoff-eco, eco-checks) is not part of this run.
.PHONY: signoff signoff-slice signoff-top signoff-eco eco-checks run-identity
signoff:
	$(MAKE) -j2 slice-views top-synth
	$(MAKE) -j2 signoff-slice top-final
	$(MAKE) run-identity
	$(MAKE) signoff-top
	$(MAKE) scan-sim flat-timing flat-slew clock-report slvt-share ir-sum checks

signoff-slice:
	signoff run signoff/kelvin_slice.toml -j 3 --record --out build/signoff/slice_full

signoff-top:
	signoff run signoff/kelvin_sce.toml -j 12 --record --out build/signoff/top_full

signoff-eco:
	signoff run signoff/kelvin_sce_eco.toml -j 12 --record --out build/signoff/eco_full

# the own checks on the ECO'd top, and the frozen check's committed exceptions
eco-checks:
	$(MAKE) scan-sim flat-timing clock-report slvt-share ir-sum TOP_SIGNOFF=build/signoff/eco_full CHECKS_BUILD=build/checks_eco
	$(MAKE) eco-except-check

run-identity:
	python3 scripts/run_identity write build/run_identity.txt
