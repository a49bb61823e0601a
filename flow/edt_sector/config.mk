PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SAMPLE_RAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = edt_sector
export DESIGN_NICKNAME = edt_sector
SECTOR_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/,edt_sync.sv edt_reset_sync.sv edt_clock_gate.sv \
  edt_sample_ram.sv edt_write_time.sv edt_sample_write.sv edt_gain_lane.sv edt_adder_tree.sv \
  edt_tap_lane.sv edt_config_copy.sv edt_ring_segment.sv edt_sector.sv)
export VERILOG_FILES = $(SECTOR_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/edt_sector.func.sdc

# MACROS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SAMPLE_RAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SAMPLE_RAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SAMPLE_RAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SAMPLE_RAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common/synth.mk
