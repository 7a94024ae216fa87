FLOW_THREADS ?= 6
FLOW_BUILD ?= build/flow
FLOW_DIR := $(abspath $(FLOW_BUILD))
FLOW_ORFS_RESULTS := $(FLOW_DIR)/orfs/results/ihp-sg13g2/rxeq/base
FLOW_SCRIPTS := flow/scripts
FLOW_SDC := flow/constraints/rxeq.sdc

# ORFS runs synthesis only
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk RXEQ_ROOT=$(CURDIR) \
  WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS) \
  $(if $(FLOW_RTL),RXEQ_RTL="$(FLOW_RTL)")

# one openroad session per stage, each reading the previous database
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	set -o pipefail; cd $(CURDIR) && FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen $(2) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/$(1).tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

# the floorplan and scan check on a stitched database
define flow_check
	set -o pipefail; cd $(CURDIR) && FLOORPLAN_DB=$(1) FLOW_THREADS=$(FLOW_THREADS) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log
endef

.PHONY: synth floorplan place ci-place place-report check-floorplan route-trial

synth: $(FLOW_DIR)/1_synth.odb

$(FLOW_DIR)/1_synth.odb: flow/config.mk flow/scripts/synth.tcl $(FLOW_SDC) $(if $(FLOW_RTL),$(FLOW_RTL),$(wildcard rtl/*.sv))
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ORFS) clean_synth
	set -o pipefail; $(FLOW_ORFS) synth 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@

FLOW_COMMON := $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(FLOW_SCRIPTS)/2_1_floorplan.tcl $(FLOW_COMMON)
	$(call flow_stage,2_1_floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_SCRIPTS)/2_2_macros.tcl $(FLOW_COMMON)
	$(call flow_stage,2_2_macros)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb $(FLOW_SCRIPTS)/2_3_pins.tcl $(FLOW_COMMON)
	$(call flow_stage,2_3_pins)

# scan replacement must come before the grid on this kit
$(FLOW_DIR)/2_4_scan_replace.odb: $(FLOW_DIR)/2_3_pins.odb $(FLOW_SCRIPTS)/2_4_scan_replace.tcl $(FLOW_COMMON)
	$(call flow_stage,2_4_scan_replace)

$(FLOW_DIR)/2_5_pdn.odb: $(FLOW_DIR)/2_4_scan_replace.odb $(FLOW_SCRIPTS)/2_5_pdn.tcl $(FLOW_COMMON)
	$(call flow_stage,2_5_pdn)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_5_pdn.odb $(FLOW_SCRIPTS)/3_1_global_place.tcl $(FLOW_COMMON)
	$(call flow_stage,3_1_global_place)

$(FLOW_DIR)/3_2_spares.odb: $(FLOW_DIR)/3_1_global_place.odb $(FLOW_SCRIPTS)/3_2_spares.tcl $(FLOW_COMMON)
	$(call flow_stage,3_2_spares)

$(FLOW_DIR)/3_3_scan_stitch.odb: $(FLOW_DIR)/3_2_spares.odb $(FLOW_SCRIPTS)/3_3_scan_stitch.tcl $(FLOW_COMMON)
	$(call flow_stage,3_3_scan_stitch)

$(FLOW_DIR)/3_4_detail_place.odb: $(FLOW_DIR)/3_3_scan_stitch.odb $(FLOW_SCRIPTS)/3_4_detail_place.tcl $(FLOW_COMMON)
	$(call flow_stage,3_4_detail_place)

$(FLOW_DIR)/reports/place.done: $(FLOW_DIR)/3_4_detail_place.odb $(FLOW_SCRIPTS)/report_place.tcl $(FLOW_COMMON)
	$(call flow_stage,report_place)
	touch $@

floorplan: $(FLOW_DIR)/2_5_pdn.odb

place: $(FLOW_DIR)/3_4_detail_place.odb $(FLOW_DIR)/reports/place.done check-floorplan

place-report: $(FLOW_DIR)/reports/place.done

check-floorplan: $(FLOW_DIR)/3_4_detail_place.odb
	$(call flow_check,$(FLOW_DIR)/3_4_detail_place.odb)

# continuous integration: synthesis through global placement, spares and
# scan stitching, which take seconds and let the chains be checked
ci-place: $(FLOW_DIR)/3_3_scan_stitch.odb
	$(call flow_stage,ci_checks,FLOW_CI_STAGE=3_3_scan_stitch)
	$(call flow_check,$(FLOW_DIR)/3_3_scan_stitch.odb)

# trial global route of the placed design for congestion, outside CI
route-trial: $(FLOW_DIR)/3_4_detail_place.odb
	$(call flow_stage,route_trial)
