CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
SCAN_SHIFT_DB ?= $(or $(FLOW_BUILD),build/flow)/3_3_scan_stitch.odb
SCAN_SHIFT_REPORT ?= $(dir $(SCAN_SHIFT_DB))reports/scan_chains.txt

.PHONY: four-state scan-shift lms-latency

# no unknown output after reset, RTL with the kit's SRAM and clock gate models
four-state:
	FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state scripts/four_state.sh

# every chain of the stitched netlist shifts with its own length
scan-shift:
	python3 scripts/scan_shift.py --db $(SCAN_SHIFT_DB) --report $(SCAN_SHIFT_REPORT) \
	  --build $(CHECKS_BUILD)/scan_shift --threads $(CHECKS_THREADS)

# feedback estimator update latency, measured by a checker bound into the RTL
lms-latency:
	LMS_LATENCY_BUILD=$(CHECKS_BUILD)/lms_latency LMS_LATENCY_THREADS=$(CHECKS_THREADS) scripts/lms_latency.sh

# decision margin of the history run in 1024-QAM over many seeds, a measurement
.PHONY: history-margin
history-margin:
	HISTORY_MARGIN_BUILD=$(CHECKS_BUILD)/history_margin HISTORY_MARGIN_THREADS=$(CHECKS_THREADS) scripts/history_margin.sh

# the operating rule's figures from the choosing seeds, a measurement
.PHONY: dense-rule dense-confirm
dense-rule:
	DENSE_RULE_BUILD=$(CHECKS_BUILD)/dense_rule DENSE_RULE_THREADS=$(CHECKS_THREADS) scripts/dense_rule.sh

# every bench run that goes above the rule's dense limit, on 3,000 other
# seeds each, base and respin; hours long, so not in CI, and it goes on from
# its logs when called again
dense-confirm: respin-src
	DENSE_CONFIRM_BUILD=$(CHECKS_BUILD)/dense_confirm DENSE_CONFIRM_THREADS=$(CHECKS_THREADS) scripts/dense_confirm.sh

# the acquisition run on many seeds at three and at five units, a measurement
# (ACQUISITION_PATCH=scripts/acquisition_from_reset.patch counts step 1 of
# the rule from the core reset instead)
.PHONY: acquisition-runs
acquisition-runs:
	ACQUISITION_BUILD=$(CHECKS_BUILD)/acquisition ACQUISITION_THREADS=$(CHECKS_THREADS) scripts/acquisition_runs.sh

UNIT_CELLS_BUILD ?= build/unit_cells
CLOCK_FIGURES_BUILD ?= build/clock_figures

.PHONY: unit-cells clock-figures

# synthesis cells of each unit, against the flow's flat synthesis
unit-cells:
	@mkdir -p $(UNIT_CELLS_BUILD)
	UNIT_CELLS_BUILD=$(UNIT_CELLS_BUILD) \
	  UNIT_CELLS_FLAT_STAT=$(FLOW_DIR)/orfs/reports/ihp-sg13g2/rxeq/base/synth_stat.txt \
	  yosys -q -l $(UNIT_CELLS_BUILD)/unit_cells.log -c scripts/unit_cells.tcl

# clock insertion delay and skew of the final layout, each corner and mode
clock-figures:
	FLOW_BUILD=$(FLOW_DIR) CLOCK_FIGURES_BUILD=$(CLOCK_FIGURES_BUILD) \
	  CLOCK_FIGURES_THREADS=$(CHECKS_THREADS) scripts/clock_figures.sh

RESPIN_BUILD ?= $(CHECKS_BUILD)/respin
BASE_GDS ?= $(FLOW_BUILD)/6_final.gds
BASE_DB ?= $(FLOW_BUILD)/6_final.odb
ECO_NETS ?=

.PHONY: respin-xor respin-spares respin-lib-compare

# layers below Metal1 of a metal-only respin against the base layout
respin-xor:
	@test -n "$(RESPIN_GDS)" || { echo "RESPIN_GDS must name the respin's GDS file"; exit 1; }
	$(PYTHON_EXE) scripts/gds_xor.py $(BASE_GDS) $(RESPIN_GDS) --top rxeq --threads $(CHECKS_THREADS) \
	  --report $(RESPIN_BUILD)/gds_xor.rpt --markers $(RESPIN_BUILD)/gds_xor_markers.gds

# no cell added, removed, moved or swapped, and the spare cells each change uses
respin-spares:
	@test -n "$(RESPIN_DB)" || { echo "RESPIN_DB must name the respin's database"; exit 1; }
	BASE_DB=$(BASE_DB) ECO_NETS=$(ECO_NETS) ECO_DB=$(RESPIN_DB) SPARE_REPORT=$(RESPIN_BUILD)/spare_count.rpt \
	  openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/spare_count.tcl

# the respin's timing models against the base's, arc by arc at each corner:
# the same pins and tables, and the largest change of each table kind
LIB_COMPARE_BASE ?= $(FLOW_DIR)/views
LIB_COMPARE_RESPIN ?= $(RESPIN_FLOW_DIR)/views
respin-lib-compare:
	@mkdir -p $(RESPIN_BUILD)
	status=0; for corner in slow typ fast; do \
	  python3 scripts/lib_compare.py $(LIB_COMPARE_BASE)/rxeq_$$corner.lib $(LIB_COMPARE_RESPIN)/rxeq_$$corner.lib \
	    --report $(RESPIN_BUILD)/lib_compare_$$corner.rpt || status=1; \
	done; exit $$status
