PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WEIGHT_RAM = RM_IHPSG13_1P_256x16_c2_bm_bist
SAMPLE_RAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = edt_top
export DESIGN_NICKNAME = edt_top
# The partition's own sources are read only because the front end checks every module below the top.
TOP_RTL ?= $(addprefix $(PROJECT_ROOT)/rtl/,edt_sync.sv edt_reset_sync.sv edt_clock_gate.sv \
  edt_ring_segment.sv edt_config_copy.sv edt_top_config.sv edt_weight_ram.sv edt_sector_status.sv \
  edt_arbiter.sv edt_energy_lane.sv edt_record_fifo.sv edt_top.sv \
  edt_sample_ram.sv edt_write_time.sv edt_sample_write.sv edt_gain_lane.sv edt_adder_tree.sv \
  edt_tap_lane.sv edt_sector.sv)
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/edt_top.func.sdc

# MACROS
# The partition is kept as a black box here, so synthesis never waits for its abstract.
export SYNTH_BLACKBOXES = edt_sector
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(WEIGHT_RAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(WEIGHT_RAM)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SAMPLE_RAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common/synth.mk
