SHELL := /bin/bash
JOBS ?= 8
SIGNOFF_CONFIG := signoff/rxeq.toml

.PHONY: all bench mutants coverage ci ci-signoff model vectors model-test signoff clean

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

model-test:
	python3 model/test_model.py

include model/model.mk
include flow/flow.mk

# continuous integration
ci: ci-signoff ci-place

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci -j $(JOBS)

clean:
	rm -rf build/flow build/signoff build/model
