RESPIN_DIR := build/respin
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_CONFIG := signoff/rxeq-respin.toml
RESPIN_JOBS ?= 4
RESPIN_RTL_PATCHES := eco/rtl_range_select.patch eco/rtl_resend_alarm.patch
RESPIN_PATCHES := $(RESPIN_RTL_PATCHES) eco/tb_respin.patch eco/model_range_select.patch
RESPIN_STAMP := $(RESPIN_SRC)/.patched

# patched RTL for synthesis, package first and in the order of design.json
RESPIN_RTL := $(foreach f,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(CURDIR)/$(RESPIN_SRC)/$(f))

.PHONY: respin-src respin-bench respin-mutants respin-coverage respin-synth

respin-src: $(RESPIN_STAMP)

# copy, patch and regenerate the vectors with the patched model; patch stops
# on the first rejected hunk and the recipe fails with it
$(RESPIN_STAMP): $(RESPIN_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)
	cp -r rtl tb model $(RESPIN_SRC)/
	set -e; for p in $(RESPIN_PATCHES); do \
	  patch -d $(RESPIN_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - < $$p; \
	done
	test -z "$$(find $(RESPIN_SRC) -name '*.rej' -o -name '*.orig')"
	cd $(RESPIN_SRC) && python3 model/make_vectors.py --quiet
	cd $(RESPIN_SRC) && python3 model/make_tap_trace.py
	cd $(RESPIN_SRC) && python3 model/make_step_vectors.py --quiet
	touch $@

respin-bench: respin-src
	signoff run $(RESPIN_CONFIG) --only lock,design,bench --out build/signoff/respin-bench -j $(RESPIN_JOBS)

respin-mutants: respin-src
	signoff run $(RESPIN_CONFIG) --only mutants --out build/signoff/respin-mutants -j $(RESPIN_JOBS)

respin-coverage: respin-src
	signoff run $(RESPIN_CONFIG) --only coverage --out build/signoff/respin-coverage -j $(RESPIN_JOBS)

# synthesis of the patched RTL, the respin's files.synth
respin-synth: respin-src
	$(MAKE) synth FLOW_BUILD=$(RESPIN_DIR)/flow FLOW_THREADS=2 FLOW_RTL="$(RESPIN_RTL)"
