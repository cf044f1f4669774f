SIGNOFF_CONFIG = signoff/charadrius_loe.toml
THREADS ?= 8

include flow/flow.mk
include model/model.mk

.PHONY: help vectors test-model trace bench mutants ci early check-floorplan power-sources check-final signoff

help:
	@echo "targets: vectors test-model model trace bench mutants ci synth place cts route final early check-floorplan signoff"

# reference model and vectors
vectors:
	python3 model/gen_vectors.py

test-model:
	python3 -m pytest -q tests

trace:
	python3 scripts/trace_compare.py

# sign-off groups while working
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(THREADS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.odb --out build/signoff/early -j $(THREADS)

check-floorplan: place
	openroad -python -no_splash -exit scripts/check_floorplan.py build/flow/place.odb --floorplan build/flow/floorplan.odb

# landing checks
ci: test-model mutants place early check-floorplan

# feed points against the grid as built
power-sources: pdn
	openroad -python -no_splash -exit scripts/power_sources.py build/flow/pdn.odb build/power_sources.toml
	diff signoff/power_sources.toml build/power_sources.toml

check-final: final
	openroad -python -no_splash -exit scripts/check_floorplan.py build/flow/final.odb --floorplan build/flow/floorplan.odb

# every level to GDS, then the whole sign-off
signoff: final trace power-sources check-final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
