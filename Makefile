# Djembe-DBS build: model and cases, bench, flow of both levels, sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

export PROJECT_ROOT := $(CURDIR)

.PHONY: all cases check-cases test-model bench mutants ci help

all: ci

help:
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make check-cases  fail if tests/cases differs from the model's output"
	@echo "make test-model   the model's own tests"
	@echo "make bench        sign-off lock, design and bench checks at both levels"
	@echo "make mutants      sign-off mutant checks of the partition and the top"
	@echo "make ci           everything that CI runs"
	@echo "make signoff      every level to GDS, the accumulator change included, the full sign-off runs and the release bars"
	@echo "make eco-sources  the frozen sources with the accumulator change's patches applied, in build/eco/src"
	@echo "make dbs_lane_eco-views  the accumulator change on the frozen routed partition, with its views"
	@echo "make dbs_top_eco  the frozen top on the changed partition's views"
	@echo "make eco-frozen   the sign-off command's frozen check of the changed partition"
	@echo "make handoff      hand-off views of the changed partition and its top in build/handoff"

# model and cases
cases:
	$(PYTHON) model/gen_cases.py tests/cases

check-cases:
	$(PYTHON) model/gen_cases.py --check tests/cases

test-model:
	$(PYTHON) model/test_model.py

# bench at both levels
bench:
	$(SIGNOFF) run signoff/dbs_top.toml --only lock,design,bench --out build/signoff/bench_top -j $(THREADS)
	$(SIGNOFF) run signoff/dbs_lane.toml --only lock,design,bench --out build/signoff/bench_lane -j $(THREADS)

mutants:
	$(SIGNOFF) run signoff/dbs_top.toml --only mutants --out build/signoff/mutants_top -j $(THREADS)
	$(SIGNOFF) run signoff/dbs_lane.toml --only mutants --out build/signoff/mutants_lane -j $(THREADS)

include flow/dbs_lane/flow.mk
include flow/dbs_top/flow.mk
include flow/dbs_lane_eco/flow.mk

# everything that CI runs; the last line counts the steps
ci:
	bash scripts/ci.sh

include model/murphi/model.mk
include scripts/checks.mk
include eco/eco.mk
include flow/dbs_top_eco/flow.mk
include flow/handoff/handoff.mk

# Both levels from a clean checkout to GDS, every sign-off check, and the
# project's own checks. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
