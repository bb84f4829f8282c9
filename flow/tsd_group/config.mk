export DESIGN_NAME = tsd_group
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(TSD_RTL)
export SDC_FILE = $(TSD_ROOT)/constraints/tsd_group_func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 5555
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# corners for every later stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
