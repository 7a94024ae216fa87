SHELL := /bin/bash
JOBS ?= 8
SIGNOFF_CONFIG := signoff/rxeq.toml

.PHONY: all bench mutants coverage ci ci-signoff ci-early model vectors model-test picture signoff clean

all: place

# function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(JOBS)

# reference model and vectors
vectors:
	python3 model/make_vectors.py
	python3 model/make_tap_trace.py
	python3 model/make_step_vectors.py

model-test:
	python3 model/test_model.py
	python3 model/make_tap_trace.py --check
	python3 model/make_step_vectors.py --check --quiet

include model/model.mk
include flow/flow.mk
include scripts/checks.mk

# continuous integration
ci: ci-signoff model-test four-state ci-place ci-early scan-shift

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(JOBS)

# constraints of the placed design, before routing
ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_3_scan_stitch.odb --out build/signoff/early -j $(JOBS)

clean:
	rm -rf build/flow build/signoff build/model

# the README's layout picture, from the placement report
picture: place-report
	convert build/flow/reports/place.png -resize 800x -colors 16 PNG8:doc/images/placement.png
