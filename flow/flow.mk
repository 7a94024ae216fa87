FLOW_THREADS ?= 6
# Results repeat only at a fixed thread count. Detailed routing runs at 8
# threads; the ECO stages, fill and the final stage run at 14.
FLOW_ROUTE_THREADS ?= 8
FLOW_ECO_THREADS ?= 14
FLOW_BUILD ?= build/flow
FLOW_DIR := $(abspath $(FLOW_BUILD))
FLOW_ORFS_RESULTS := $(FLOW_DIR)/orfs/results/ihp-sg13g2/rxeq/base
FLOW_SCRIPTS := flow/scripts
FLOW_SDC := flow/constraints/rxeq.sdc

FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_SRAM_LEFS = $(FLOW_SRAM_MACROS:%=$(FLOW_DIR)/sram_lef/%.lef)

# ORFS runs synthesis only
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk RXEQ_ROOT=$(CURDIR) RXEQ_SRAM_LEF_DIR=$(FLOW_DIR)/sram_lef \
  WORK_HOME=$(FLOW_DIR)/orfs NUM_CORES=$(FLOW_THREADS) \
  $(if $(FLOW_RTL),RXEQ_RTL="$(FLOW_RTL)")

flow_threads = $(if $(filter 5_2_detail_route,$(1)),$(FLOW_ROUTE_THREADS),$(if $(filter 5_3_eco 5_4_eco 5_5_eco 6_1_fill 6_final,$(1)),$(FLOW_ECO_THREADS),$(FLOW_THREADS)))

# one openroad session per stage, each reading the previous database
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	set -o pipefail; cd $(CURDIR) && FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(call flow_threads,$(1)) QT_QPA_PLATFORM=offscreen $(2) \
	  openroad -exit -no_init -no_splash -threads $(call flow_threads,$(1)) $(FLOW_SCRIPTS)/$(1).tcl \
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

# 200 is the cumulative area ratio of every metal layer in the technology
# LEF; on run final-7 the kit's antenna deck counted SRAM address nets up to
# 8.5 points above check_antennas, so 10 points are kept free
$(FLOW_DIR)/sram_lef/%.lef: $(FLOW_SRAM_DIR)/lef/%.lef flow/scripts/sram_antenna_lef.py
	@mkdir -p $(dir $@)
	python3 flow/scripts/sram_antenna_lef.py $< $@ --limit 200 --margin 10

# the database is linked again from the netlist as OpenROAD writes it
$(FLOW_DIR)/1_synth.odb: flow/config.mk flow/scripts/synth.tcl $(FLOW_SDC) $(if $(FLOW_RTL),$(FLOW_RTL),$(wildcard rtl/*.sv)) $(FLOW_SRAM_LEFS) \
    $(FLOW_SCRIPTS)/1_2_netlist.tcl $(FLOW_SCRIPTS)/1_3_link.tcl $(FLOW_LOAD)
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ORFS) clean_synth
	set -o pipefail; $(FLOW_ORFS) synth 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $(FLOW_DIR)/1_1_yosys.odb
	$(call flow_stage,1_2_netlist)
	$(call flow_stage,1_3_link)

# Each stage depends on the scripts that it sources, so that a change to one
# of them redoes only the stages that read it.
FLOW_LOAD := $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC)
FLOW_TIMING := $(FLOW_LOAD) $(FLOW_SCRIPTS)/timing_summary.tcl
FLOW_EXTRACT := $(FLOW_SCRIPTS)/extraction.tcl $(FLOW_SCRIPTS)/corner_parasitics.tcl
FLOW_MACRO_DRIVERS := $(FLOW_SCRIPTS)/macro_drivers.tcl
FLOW_ECO_ROUTE := $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_route_check.tcl $(FLOW_SCRIPTS)/eco_route_scratch.tcl
FLOW_ECO_ROUND := $(FLOW_SCRIPTS)/eco_round.tcl $(FLOW_TIMING) $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_EXTRACT) $(FLOW_MACRO_DRIVERS) $(FLOW_ECO_ROUTE)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(FLOW_SCRIPTS)/2_1_floorplan.tcl $(FLOW_LOAD)
	$(call flow_stage,2_1_floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_SCRIPTS)/2_2_macros.tcl $(FLOW_LOAD)
	$(call flow_stage,2_2_macros)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb $(FLOW_SCRIPTS)/2_3_pins.tcl $(FLOW_LOAD)
	$(call flow_stage,2_3_pins)

# scan replacement must come before the grid on this kit
$(FLOW_DIR)/2_4_scan_replace.odb: $(FLOW_DIR)/2_3_pins.odb $(FLOW_SCRIPTS)/2_4_scan_replace.tcl $(FLOW_LOAD)
	$(call flow_stage,2_4_scan_replace)

$(FLOW_DIR)/2_5_pdn.odb: $(FLOW_DIR)/2_4_scan_replace.odb $(FLOW_SCRIPTS)/2_5_pdn.tcl $(FLOW_LOAD)
	$(call flow_stage,2_5_pdn)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_5_pdn.odb $(FLOW_SCRIPTS)/3_1_global_place.tcl $(FLOW_LOAD)
	$(call flow_stage,3_1_global_place)

$(FLOW_DIR)/3_2_spares.odb: $(FLOW_DIR)/3_1_global_place.odb $(FLOW_SCRIPTS)/3_2_spares.tcl $(FLOW_LOAD)
	$(call flow_stage,3_2_spares)

$(FLOW_DIR)/3_3_scan_stitch.odb: $(FLOW_DIR)/3_2_spares.odb $(FLOW_SCRIPTS)/3_3_scan_stitch.tcl $(FLOW_LOAD)
	$(call flow_stage,3_3_scan_stitch)

$(FLOW_DIR)/3_4_detail_place.odb: $(FLOW_DIR)/3_3_scan_stitch.odb $(FLOW_SCRIPTS)/3_4_detail_place.tcl $(FLOW_LOAD) $(FLOW_MACRO_DRIVERS)
	$(call flow_stage,3_4_detail_place)

$(FLOW_DIR)/reports/place.done: $(FLOW_DIR)/3_4_detail_place.odb $(FLOW_SCRIPTS)/report_place.tcl $(FLOW_LOAD)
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

# clock tree, repair, routing and the final views
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_4_detail_place.odb $(FLOW_SCRIPTS)/4_1_cts.tcl $(FLOW_TIMING) $(FLOW_SCRIPTS)/clock_sinks.tcl
	$(call flow_stage,4_1_cts)

$(FLOW_DIR)/4_2_hold.odb: $(FLOW_DIR)/4_1_cts.odb $(FLOW_SCRIPTS)/4_2_hold.tcl $(FLOW_TIMING) $(FLOW_MACRO_DRIVERS)
	$(call flow_stage,4_2_hold)

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/4_2_hold.odb $(FLOW_SCRIPTS)/5_1_global_route.tcl $(FLOW_TIMING) $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_MACRO_DRIVERS)
	$(call flow_stage,5_1_global_route)

$(FLOW_DIR)/5_2_detail_route.odb: $(FLOW_DIR)/5_1_global_route.odb $(FLOW_SCRIPTS)/5_2_detail_route.tcl $(FLOW_LOAD)
	$(call flow_stage,5_2_detail_route)

# timing repair on extracted wires, and the changed nets routed again
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_detail_route.odb $(FLOW_SCRIPTS)/5_3_eco.tcl $(FLOW_TIMING) $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_EXTRACT) $(FLOW_SCRIPTS)/clock_sinks.tcl $(FLOW_MACRO_DRIVERS) $(FLOW_ECO_ROUTE)
	$(call flow_stage,5_3_eco)

# a second round on the first round's wires
$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_3_eco.odb $(FLOW_SCRIPTS)/5_4_eco.tcl $(FLOW_ECO_ROUND)
	$(call flow_stage,5_4_eco)

# sizing of the last setup misses on the wires of the second round
$(FLOW_DIR)/5_5_eco.odb: $(FLOW_DIR)/5_4_eco.odb $(FLOW_SCRIPTS)/5_5_eco.tcl $(FLOW_MACRO_DRIVERS) $(FLOW_TIMING) $(FLOW_SCRIPTS)/routing_layers.tcl $(FLOW_EXTRACT) $(FLOW_ECO_ROUTE)
	$(call flow_stage,5_5_eco)

$(FLOW_DIR)/6_1_fill.odb: $(FLOW_DIR)/5_5_eco.odb $(FLOW_SCRIPTS)/6_1_fill.tcl $(FLOW_LOAD)
	$(call flow_stage,6_1_fill)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_1_fill.odb $(FLOW_SCRIPTS)/6_final.tcl $(FLOW_TIMING) $(FLOW_EXTRACT)
	$(call flow_stage,6_final)

# The layout is streamed by KLayout with a technology file written into the
# build folder, because its LEF paths count from the DEF's folder and the
# GDS loses its vias, with only a warning, when they do not resolve.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/sg13g2.lyt --output $(FLOW_DIR)/klayout.lyt \
	  --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_DIR)/lef/$(m).lef) \
	  --reference-dir $(FLOW_DIR) --map-files $(FLOW_PLATFORM)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=rxeq -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(FLOW_SRAM_MACROS),$(FLOW_SRAM_DIR)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(FLOW_DIR)/logs/6_gds.log

# hashes of the final layout, which the sign-off compares with the release's
$(FLOW_DIR)/6_final.fingerprint: $(FLOW_DIR)/6_final.gds scripts/layout_fingerprint.py
	$(PYTHON_EXE) scripts/layout_fingerprint.py $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.def -o $@

.PHONY: cts route final check-layout

# the floorplan, scan, spare and wiring checks on the final layout
check-layout: $(FLOW_DIR)/6_final.odb
	set -o pipefail; cd $(CURDIR) && FLOORPLAN_DB=$(FLOW_DIR)/6_final.odb FLOORPLAN_ROUTED=1 FLOW_THREADS=$(FLOW_THREADS) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/check_layout.log

cts: $(FLOW_DIR)/4_2_hold.odb

route: $(FLOW_DIR)/5_2_detail_route.odb

final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.fingerprint
