export DESIGN_NAME = rxeq
export DESIGN_NICKNAME = rxeq
export PLATFORM = ihp-sg13g2

RXEQ_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# sources, package first
RXEQ_RTL ?= $(RXEQ_ROOT)/rtl/rxeq_pkg.sv $(filter-out %/rxeq_pkg.sv,$(sort $(wildcard $(RXEQ_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RXEQ_RTL)
export SDC_FILE = $(RXEQ_ROOT)/flow/constraints/rxeq.sdc

# kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist
# The SRAM abstracts are run-time copies whose input pins carry their
# internal metal in the gate area (flow/scripts/sram_antenna_lef.py), since
# the antenna check and repair leave a macro pin's own metal out.
RXEQ_SRAM_LEF_DIR ?= $(error RXEQ_SRAM_LEF_DIR must name the folder of the run-time SRAM abstracts)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(RXEQ_SRAM_LEF_DIR)/$(m).lef)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1

# ABC maps against the slow corner, and its target leaves the 7.272 ns period
# less clock to output, setup, uncertainty and the 5% derate to the logic.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 5800
export REMOVE_ABC_BUFFERS = 1
export SYNTH_SCRIPT = $(RXEQ_ROOT)/flow/scripts/synth.tcl

# The history's reciprocal table is a constant of 257 words of 17 bits, which
# yosys holds as a 512-word memory before it maps it to logic.
export SYNTH_MEMORY_MAX_BITS = 8704
