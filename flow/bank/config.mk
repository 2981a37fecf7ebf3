include $(dir $(lastword $(MAKEFILE_LIST)))../partition/partition.mk

export DESIGN_NAME = bank
export DESIGN_NICKNAME = bank
export LEVEL_DIR = $(PROJECT_ROOT)/flow/bank

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv)) \
                       $(PROJECT_ROOT)/rtl/common/sram_256x64.sv \
                       $(PROJECT_ROOT)/rtl/common/sram_256x128.sv \
                       $(PROJECT_ROOT)/rtl/common/clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/bank/bank.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
