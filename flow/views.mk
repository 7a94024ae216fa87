FLOW_VIEWS := $(FLOW_DIR)/views
FLOW_VIEW_CORNERS := slow typ fast
FLOW_VIEW_SCRIPTS := $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/check_view.tcl $(FLOW_SCRIPTS)/extraction.tcl $(FLOW_SCRIPTS)/corner_parasitics.tcl

# extract, or estimate for a database without detailed wires
FLOW_VIEW_PARASITICS ?= extract

# A view is written under a temporary name and takes its own name only after
# its check, so that a failed session or check leaves nothing make would take
# as up to date.
define flow_view
	@mkdir -p $(FLOW_VIEWS) $(FLOW_DIR)/logs
	set -o pipefail; cd $(CURDIR) && FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	  VIEW_KIND=$(1) VIEW_FILE=$@.new $(2) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/views.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/views_$(notdir $@).log
	$(call flow_view_check,$(1),$@.new,$(2))
	mv $@.new $@
endef

define flow_view_check
	set -o pipefail; cd $(CURDIR) && FLOW_BUILD=$(FLOW_DIR) VIEW_KIND=$(1) VIEW_FILE=$(2) \
	  VIEW_MACROS="$(FLOW_SRAM_MACROS)" $(3) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/check_view.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/check_$(notdir $@).log
endef

.PHONY: views

views: $(addprefix $(FLOW_VIEWS)/rxeq,.gds .lef .v _pg.v .spef _slow.spef _fast.spef .sdc _shift.sdc $(FLOW_VIEW_CORNERS:%=_%.lib))

# layout, with a single top cell rxeq
$(FLOW_VIEWS)/rxeq.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(FLOW_VIEWS)
	cp $< $@.new
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.cell("rxeq"); \
	  sys.exit(None if top and top.is_top() and not top.bbox().empty() else sys.argv[1] + ": no top cell rxeq with shapes")' $@.new
	mv $@.new $@

$(FLOW_VIEWS)/rxeq.lef: $(FLOW_DIR)/6_final.odb $(FLOW_VIEW_SCRIPTS)
	$(call flow_view,abstract)

$(FLOW_VIEWS)/rxeq.v: $(FLOW_DIR)/6_final.odb $(FLOW_VIEW_SCRIPTS)
	$(call flow_view,netlist)

$(FLOW_VIEWS)/rxeq_pg.v: $(FLOW_DIR)/6_final.odb $(FLOW_VIEW_SCRIPTS)
	$(call flow_view,pg_netlist)

$(FLOW_VIEWS)/rxeq.spef: $(FLOW_DIR)/6_final.odb $(FLOW_VIEW_SCRIPTS)
	$(call flow_view,spef,VIEW_PARASITICS=$(FLOW_VIEW_PARASITICS))

# the slow and fast corners' capacitance, as sign-off extracts them
$(FLOW_VIEWS)/rxeq_slow.spef $(FLOW_VIEWS)/rxeq_fast.spef: $(FLOW_VIEWS)/rxeq_%.spef: $(FLOW_VIEWS)/rxeq.spef $(FLOW_VIEW_SCRIPTS)
	$(call flow_view,spef_corner,VIEW_CORNER=$*)

# functional mode, with the scan controls held by case analysis
$(FLOW_VIEWS)/rxeq.sdc: $(FLOW_DIR)/6_final.odb $(FLOW_VIEWS)/rxeq.spef $(FLOW_SDC) $(FLOW_VIEW_SCRIPTS)
	$(call flow_view,sdc,SIGNOFF_MODE=func)

# shift mode, test_mode and scan_en held high
$(FLOW_VIEWS)/rxeq_shift.sdc: $(FLOW_DIR)/6_final.odb $(FLOW_VIEWS)/rxeq.spef $(FLOW_SDC) $(FLOW_VIEW_SCRIPTS)
	$(call flow_view,sdc,SIGNOFF_MODE=shift)

# timing models, one session per corner, functional mode
$(FLOW_VIEW_CORNERS:%=$(FLOW_VIEWS)/rxeq_%.lib): $(FLOW_VIEWS)/rxeq_%.lib: $(FLOW_DIR)/6_final.odb $(FLOW_VIEWS)/rxeq.spef $(FLOW_SDC) $(FLOW_VIEW_SCRIPTS)
	$(call flow_view,liberty,SIGNOFF_MODE=func VIEW_CORNER=$*)
