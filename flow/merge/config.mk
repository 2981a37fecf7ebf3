include $(dir $(lastword $(MAKEFILE_LIST)))../partition/partition.mk

export DESIGN_NAME = merge
export DESIGN_NICKNAME = merge
export LEVEL_DIR = $(PROJECT_ROOT)/flow/merge

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/merge/*.sv)) \
                       $(PROJECT_ROOT)/rtl/common/regfile_64x64.sv \
                       $(PROJECT_ROOT)/rtl/common/clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/merge/merge.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# settings by stage, each a stage input of its own
include $(filter-out %/config.mk,$(sort $(wildcard $(LEVEL_DIR)/*.mk)))
