SHELL := /bin/bash
JOBS ?= 8
SIGNOFF_CONFIG := signoff/rxeq.toml

.PHONY: all bench mutants coverage ci ci-signoff ci-early model vectors model-test picture signoff signoff-base release clean

# the hand-off views of the base layout and of the respin, and the respin's
# timing models compared with the base's
all: views respin-views
	$(MAKE) --no-print-directory respin-lib-compare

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
include flow/views.mk
include scripts/checks.mk
include eco/respin.mk

# continuous integration
ci: ci-signoff respin-bench model-test four-state lms-latency ci-place ci-early scan-shift

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(JOBS)

# constraints of the placed design, before routing
ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_3_scan_stitch.odb --out build/signoff/early -j $(JOBS)

# The whole sign-off of the base layout built from this checkout and of the
# metal-only respin built on it, with the project's own checks on both; every
# step runs, and any failure fails the target. The patched RTL is synthesised
# beside the base flow and the respin's layout is built beside the base's
# sign-off; the respin's sign-off and own checks follow the base's, since the
# two sign-offs beside each other and a route ran out of memory (48 GB).
# The respin is judged even when its layout stage fails, since that stage
# still writes its best database. Output of the respin is in
# build/respin/layout.log and build/respin/signoff.log.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures. The release bars are judged by make release, once the
# record of the same layouts is committed: the sign-off refuses --release
# together with --record, since a release compares its figures with the
# record.
signoff:
	@case " $(SIGNOFF_ARGS) " in *" --release "*) echo "signoff: --release is judged by make release, after the record"; exit 1;; esac
	@mkdir -p $(RESPIN_DIR)
	status=0; \
	( $(MAKE) --no-print-directory respin-synth > $(RESPIN_DIR)/synth.log 2>&1 ) & synth=$$!; \
	$(MAKE) --no-print-directory final || status=1; \
	wait $$synth || status=1; \
	test $$status = 0 || { echo "signoff: the base flow or the respin's synthesis failed"; exit 1; }; \
	( $(MAKE) --no-print-directory respin-layout RESPIN_THREADS=6 > $(RESPIN_DIR)/layout.log 2>&1 ) & layout=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) lms-latency || status=1; \
	$(MAKE) scan-shift SCAN_SHIFT_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) check-layout || status=1; \
	wait $$layout || { status=1; echo "signoff: the respin's layout stage failed, see $(RESPIN_DIR)/layout.log"; }; \
	$(MAKE) --no-print-directory respin-judge RESPIN_JOBS=6 RESPIN_THREADS=6 SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	    > $(RESPIN_DIR)/signoff.log 2>&1 || { status=1; echo "signoff: the respin's sign-off or own checks failed"; }; \
	cat $(RESPIN_DIR)/signoff.log; \
	exit $$status

# the release bars (nothing open, figures within the committed record) on
# the base and the respin as built by make signoff; each writes to its own
# folder, so that the sign-off reports of make signoff stay
release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(JOBS) --release --out build/signoff/release-base || status=1; \
	signoff run $(RESPIN_CONFIG) -D flow=$(FLOW_BUILD) -D respin=$(RESPIN_FLOW) -D synthesis=$(RESPIN_DIR)/flow \
	  -j $(RESPIN_JOBS) --release --out build/signoff/release-respin || status=1; \
	exit $$status

# the base's sign-off and own checks alone, on a layout already built
signoff-base: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) lms-latency || status=1; \
	$(MAKE) scan-shift SCAN_SHIFT_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) check-layout || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/model

# the README's layout picture, from the final layout
picture: $(FLOW_DIR)/6_final.odb
	$(call flow_stage,report_final)
	convert $(FLOW_DIR)/reports/final.png -resize 800x -colors 16 PNG8:doc/images/layout.png
