export PLATFORM = asap7
export DESIGN_NAME = batam_pcs
export DESIGN_NICKNAME = batam_pcs

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1041.667

# synthesis at the slow corner, flops and clock buffers in the first threshold voltage
export CORNER = WC
export ASAP7_USE_VT ?= LVT
# the stock adder map and the abc pass inside yosys's synth give slow adders at this clock
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# flat names keep the RTL path, as in u_clk_div/u_axi_clk_buf, which the constraints name
export SYNTH_HIER_SEPARATOR = /

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
