# Lane partition after the accumulator change, on ORFS

include $(dir $(DESIGN_CONFIG))../dbs_lane/config.mk

# Synthesis
# The patched copy of the RTL (make eco-sources), with the frozen flow's own
# synthesis settings, is the reference of the changed layout.
ECO_SOURCES ?= $(PROJECT_ROOT)/build/eco/src
export VERILOG_FILES = $(ECO_SOURCES)/rtl/dbs_pkg.sv \
  $(addprefix $(ECO_SOURCES)/rtl/, dbs_clock_gate.sv dbs_reset_sync.sv dbs_sync.sv \
    dbs_sram_1p_512x64.sv dbs_sin_rom.sv) \
  $(sort $(wildcard $(ECO_SOURCES)/rtl/dbs_bank*.sv $(ECO_SOURCES)/rtl/dbs_lane*.sv))

# Change
# The routed partition that the change starts from
export FROZEN_RESULTS = $(PROJECT_ROOT)/build/dbs_lane/results/ihp-sg13g2/dbs_lane/base

# The patched synthesis, in the base variant of this flow
export ECO_SYNTH_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/dbs_lane/base
