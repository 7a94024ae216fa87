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

# The metal-only layout is built on the base's final database, which must
# exist; it is not named as a prerequisite, so that make never rebuilds the
# base flow for it. A stage that writes its database but fails a check still
# gets its GDS streamed, so that sign-off can show the fault, and the target
# fails after that.
RESPIN_FLOW ?= $(RESPIN_DIR)/flow
RESPIN_FLOW_DIR = $(abspath $(RESPIN_FLOW))
RESPIN_THREADS ?= 4
# Rounds in which a short route names the held signal nets in its
# violations and the next round routes them again too (clock nets are never
# released); 0 keeps every other wire as built. On the closed base two pins
# of changed nets lie between held wires that no choice of spares avoids, so
# the default releases, and the stage lists each released net.
RESPIN_RELEASE_ROUNDS ?= 3
# spare groups to pass over from the first attempt on
RESPIN_AVOID_GROUPS ?=
# attempts of the stage; after a route that leaves violations, the next one
# passes over the used spare groups that the router's markers lie near or name
RESPIN_ATTEMPTS ?= 3
# detailed-routing iterations of an attempt's last route: one that stalls is
# stopped and tried with other spares
RESPIN_ROUTE_ITERS ?= 30
# distance in um by which a group already in use is preferred; at 60 um the
# range select's chain ran through three groups and missed setup by 0.382 ns
# (run respin-6), at 300 um it stays in two neighbouring groups and meets it
RESPIN_GROUP_BONUS ?= 300
RESPIN_SIGNOFF_OUT ?= build/signoff/rxeq-respin

.PHONY: respin-layout respin-signoff respin-judge respin-check-layout respin-views

respin-layout:
	@test -f $(FLOW_DIR)/6_final.odb || { echo "respin-layout: no base database $(FLOW_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(RESPIN_FLOW_DIR)/logs $(RESPIN_FLOW_DIR)/reports
	rm -f $(RESPIN_FLOW_DIR)/logs/respin_eco*.log $(RESPIN_FLOW_DIR)/reports/respin_attempts.txt
	set -o pipefail; avoid="$(strip $(RESPIN_AVOID_GROUPS))"; attempt=1; \
	while :; do \
	  rm -rf $(RESPIN_FLOW_DIR)/6_final.odb $(RESPIN_FLOW_DIR)/6_final.def $(RESPIN_FLOW_DIR)/6_final.gds $(RESPIN_FLOW_DIR)/6_final.fingerprint $(RESPIN_FLOW_DIR)/stage.failed $(RESPIN_FLOW_DIR)/reports/respin_markers.txt \
	    $(RESPIN_FLOW_DIR)/eco_route $(RESPIN_FLOW_DIR)/eco_route_antenna $(RESPIN_FLOW_DIR)/reports/respin_avoid_next.txt; \
	  echo "attempt $$attempt: spare groups passed over by request: $${avoid:-none}" | tee -a $(RESPIN_FLOW_DIR)/reports/respin_attempts.txt; \
	  FLOW_BUILD=$(FLOW_DIR) RESPIN_FLOW=$(RESPIN_FLOW_DIR) FLOW_THREADS=$(RESPIN_THREADS) QT_QPA_PLATFORM=offscreen \
	    RESPIN_RELEASE_ROUNDS=$(RESPIN_RELEASE_ROUNDS) RESPIN_AVOID_GROUPS="$$avoid" ECO_ROUTE_END_ITER=$(RESPIN_ROUTE_ITERS) RESPIN_GROUP_BONUS=$(RESPIN_GROUP_BONUS) openroad -exit -no_init -no_splash -threads $(RESPIN_THREADS) eco/respin_eco.tcl \
	    2>&1 | tee $(RESPIN_FLOW_DIR)/logs/respin_eco_$$attempt.log || touch $(RESPIN_FLOW_DIR)/stage.failed; \
	  cp $(RESPIN_FLOW_DIR)/logs/respin_eco_$$attempt.log $(RESPIN_FLOW_DIR)/logs/respin_eco.log; \
	  for f in eco_route eco_route_antenna; do \
	    test ! -f $(RESPIN_FLOW_DIR)/$$f/eco_route_drc.rpt || cp $(RESPIN_FLOW_DIR)/$$f/eco_route_drc.rpt $(RESPIN_FLOW_DIR)/reports/respin_$${f}_drc_$$attempt.rpt; \
	  done; \
	  next=$$(cat $(RESPIN_FLOW_DIR)/reports/respin_avoid_next.txt 2>/dev/null); \
	  if test ! -f $(RESPIN_FLOW_DIR)/stage.failed; then \
	    markers=$$(cat $(RESPIN_FLOW_DIR)/reports/respin_markers.txt); \
	    echo "attempt $$attempt: routed, $$markers router markers; groups named by them: $${next:-none}" >> $(RESPIN_FLOW_DIR)/reports/respin_attempts.txt; \
	    test "$$markers" != 0 && test -n "$$next" && test $$attempt -lt $(RESPIN_ATTEMPTS) || break; \
	  else \
	    echo "attempt $$attempt: failed; groups named by its markers: $${next:-none}" >> $(RESPIN_FLOW_DIR)/reports/respin_attempts.txt; \
	    test -n "$$next" && test $$attempt -lt $(RESPIN_ATTEMPTS) || break; \
	  fi; \
	  avoid="$$avoid $$next"; attempt=$$((attempt + 1)); \
	done
	@test -f $(RESPIN_FLOW_DIR)/6_final.def || { echo "respin-layout: the stage wrote no DEF"; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/sg13g2.lyt --output $(RESPIN_FLOW_DIR)/klayout.lyt \
	  --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_DIR)/lef/$(m).lef) \
	  --reference-dir $(RESPIN_FLOW_DIR) --map-files $(FLOW_PLATFORM)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=rxeq -rd in_def=$(RESPIN_FLOW_DIR)/6_final.def \
	  -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_DIR)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$(RESPIN_FLOW_DIR)/6_final.gds -rd tech_file=$(RESPIN_FLOW_DIR)/klayout.lyt \
	  -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(RESPIN_FLOW_DIR)/logs/6_gds.log
	$(PYTHON_EXE) scripts/layout_fingerprint.py $(RESPIN_FLOW_DIR)/6_final.gds $(RESPIN_FLOW_DIR)/6_final.def \
	  -o $(RESPIN_FLOW_DIR)/6_final.fingerprint
	@test ! -f $(RESPIN_FLOW_DIR)/stage.failed || { echo "respin-layout: the stage failed, see $(RESPIN_FLOW_DIR)/logs/respin_eco.log"; exit 1; }

# sign-off of the respin against the base, with the spare count, the XOR of
# the base layers and the project's own checks on the respin; every step runs,
# and any failure fails the target. The four-state check runs on the patched
# RTL; the update-latency check is the base's, since the patches leave the
# estimator as it is, and it is not run again here.
respin-signoff: respin-synth respin-layout
	$(MAKE) --no-print-directory respin-judge

# the same sign-off and checks on a respin layout already built
respin-judge:
	status=0; \
	signoff run $(RESPIN_CONFIG) -D flow=$(FLOW_BUILD) -D respin=$(RESPIN_FLOW) -D synthesis=$(RESPIN_DIR)/flow \
	  --out $(RESPIN_SIGNOFF_OUT) -j $(RESPIN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory respin-spares BASE_DB=$(FLOW_DIR)/6_final.odb RESPIN_DB=$(RESPIN_FLOW_DIR)/6_final.odb \
	  ECO_NETS=$(RESPIN_FLOW_DIR)/respin_nets.txt RESPIN_BUILD=$(RESPIN_FLOW_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory respin-xor BASE_GDS=$(FLOW_DIR)/6_final.gds RESPIN_GDS=$(RESPIN_FLOW_DIR)/6_final.gds \
	  RESPIN_BUILD=$(RESPIN_FLOW_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL=$(CURDIR)/$(RESPIN_SRC)/rtl CHECKS_BUILD=$(RESPIN_FLOW_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DB=$(RESPIN_FLOW_DIR)/6_final.odb \
	  SCAN_SHIFT_REPORT=$(FLOW_DIR)/reports/scan_chains.txt CHECKS_BUILD=$(RESPIN_FLOW_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory respin-check-layout || status=1; \
	exit $$status

# the layout check of the base on the respin's database
respin-check-layout:
	set -o pipefail; cd $(CURDIR) && FLOORPLAN_DB=$(RESPIN_FLOW_DIR)/6_final.odb FLOORPLAN_START_DB=$(FLOW_DIR)/2_5_pdn.odb FLOORPLAN_ROUTED=1 FLOW_THREADS=$(FLOW_THREADS) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	  2>&1 | tee $(RESPIN_FLOW_DIR)/logs/check_layout.log

# the hand-off views of the respin, from its database and GDS as built
respin-views:
	@test -f $(RESPIN_FLOW_DIR)/6_final.odb || { echo "respin-views: no respin database; run make respin-layout"; exit 1; }
	$(MAKE) --no-print-directory views FLOW_BUILD=$(RESPIN_FLOW) \
	  -o $(RESPIN_FLOW_DIR)/6_final.odb -o $(RESPIN_FLOW_DIR)/6_final.gds
