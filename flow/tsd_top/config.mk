export DESIGN_NAME = tsd_top
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(TSD_RTL)
export SDC_FILE = $(TSD_ROOT)/constraints/tsd_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# the partitions are hardened apart and enter as black boxes
export SYNTH_BLACKBOXES = tsd_group

# skew banks
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 5555
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# corners for every later stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export SYNTH_CANONICALIZE_TCL = $(TSD_ROOT)/flow/tsd_top/canonicalize.tcl
