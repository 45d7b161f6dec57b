# Hand-off views of the changed partition and of the top built with it

HANDOFF_OUT ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work
HANDOFF_THREADS = 2
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# Sources
# Each level's routed database folder. Other databases can be handed off by
# naming their folders and levels, for example the frozen ones:
#   make handoff HANDOFF_LANE=dbs_lane HANDOFF_LANE_FROM=build/dbs_lane/results/ihp-sg13g2/dbs_lane/base \
#     HANDOFF_TOP=dbs_top HANDOFF_TOP_FROM=build/dbs_top/results/ihp-sg13g2/dbs_top/repair
HANDOFF_LANE ?= dbs_lane_eco
HANDOFF_LANE_FROM ?= build/dbs_lane_eco/results/ihp-sg13g2/dbs_lane/eco
HANDOFF_TOP ?= dbs_top_eco
HANDOFF_TOP_FROM ?= build/dbs_top_eco/results/ihp-sg13g2/dbs_top/eco

# The partition views that the top was built with, for its port budget report
HANDOFF_TOP_VIEWS ?= build/dbs_lane_eco/views

HANDOFF_LANE_DIR = $(HANDOFF_OUT)/$(HANDOFF_LANE)
HANDOFF_TOP_DIR = $(HANDOFF_OUT)/$(HANDOFF_TOP)

# Timing views of the kit at each corner
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_CELLS_slow = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_typ = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELLS_fast = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow = slow_1p08V_125C
HANDOFF_SRAM_typ = typ_1p20V_25C
HANDOFF_SRAM_fast = fast_1p32V_m55C

# Parasitics
# The kit has one OpenRCX model (rcx_patterns.rules, the same file as the
# kit's own IHP_rcx_patterns.rules) with a single process corner, so every
# corner is extracted with it. The slow and fast SPEF then get every
# capacitance scaled by 1.12 and 0.88, with resistance unchanged, which is
# what sign-off's extraction gives: its three SPEF files of a level have one
# body and differ only in C_UNIT (1.12, 1 and 0.88).
HANDOFF_RCX_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_CAP_slow = 1.12
HANDOFF_CAP_typ = 1.0
HANDOFF_CAP_fast = 0.88

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

.PHONY: handoff handoff-lane handoff-top handoff-check handoff-check-sample handoff-budgets \
  handoff-chains handoff-pin-order handoff-spef

# Session settings shared by both levels
handoff-lane handoff-top: export HANDOFF_TECH_LEF := $(HANDOFF_TECH_LEF)
handoff-lane handoff-top: export HANDOFF_RCX_RULES := $(HANDOFF_RCX_RULES)
handoff-lane handoff-top: export HANDOFF_CAP_SLOW = $(HANDOFF_CAP_slow)
handoff-lane handoff-top: export HANDOFF_CAP_TYP = $(HANDOFF_CAP_typ)
handoff-lane handoff-top: export HANDOFF_CAP_FAST = $(HANDOFF_CAP_fast)

# The partition with its bank SRAM's views
handoff-lane: export HANDOFF_DESIGN = dbs_lane
handoff-lane: export HANDOFF_FROM = $(HANDOFF_LANE_FROM)
handoff-lane: export HANDOFF_DIR = $(HANDOFF_LANE_DIR)
handoff-lane: export HANDOFF_LOGS = $(HANDOFF_WORK)/$(HANDOFF_LANE)
handoff-lane: export HANDOFF_SDC = flow/dbs_lane/dbs_lane.sdc
handoff-lane: export HANDOFF_MODE_SDC = flow/dbs_lane
handoff-lane: HANDOFF_SRAM = $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist
handoff-lane: export HANDOFF_LIBS_SLOW = $(HANDOFF_CELLS_slow) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_slow).lib
handoff-lane: export HANDOFF_LIBS_TYP = $(HANDOFF_CELLS_typ) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_typ).lib
handoff-lane: export HANDOFF_LIBS_FAST = $(HANDOFF_CELLS_fast) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_fast).lib

# The top with its staging SRAM's views and the partition's own hand-off
# Liberty at each corner
handoff-top: export HANDOFF_DESIGN = dbs_top
handoff-top: export HANDOFF_FROM = $(HANDOFF_TOP_FROM)
handoff-top: export HANDOFF_DIR = $(HANDOFF_TOP_DIR)
handoff-top: export HANDOFF_LOGS = $(HANDOFF_WORK)/$(HANDOFF_TOP)
handoff-top: export HANDOFF_SDC = flow/dbs_top/dbs_top.sdc
handoff-top: export HANDOFF_MODE_SDC = flow/dbs_top
handoff-top: HANDOFF_SRAM = $(HANDOFF_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist
handoff-top: export HANDOFF_LIBS_SLOW = $(HANDOFF_CELLS_slow) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_slow).lib \
  $(HANDOFF_LANE_DIR)/dbs_lane_slow.lib
handoff-top: export HANDOFF_LIBS_TYP = $(HANDOFF_CELLS_typ) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_typ).lib \
  $(HANDOFF_LANE_DIR)/dbs_lane_typ.lib
handoff-top: export HANDOFF_LIBS_FAST = $(HANDOFF_CELLS_fast) $(HANDOFF_SRAM)_$(HANDOFF_SRAM_fast).lib \
  $(HANDOFF_LANE_DIR)/dbs_lane_fast.lib

# Views of one level: extraction, Liberty and clock insertion in a session per
# corner, the abstract and netlist in the slow one, then the constraints of
# each mode and the flow's GDS
define handoff_level
	@test -f $(HANDOFF_FROM)/6_final.odb || { echo "handoff: no routed database in $(HANDOFF_FROM)"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/views_$$corner.log; \
	  echo "handoff: $(HANDOFF_DESIGN) at $$corner, log in $$log"; \
	  HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff/views.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "handoff: $(HANDOFF_DESIGN) views at $$corner failed"; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  log=$(HANDOFF_LOGS)/mode_$$mode.log; \
	  echo "handoff: $(HANDOFF_DESIGN) mode $$mode, log in $$log"; \
	  HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) flow/handoff/modes.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "handoff: $(HANDOFF_DESIGN) constraints of $$mode failed"; exit 1; }; \
	done
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
endef

handoff: handoff-lane handoff-top
	bash flow/handoff/check_views.sh dbs_lane $(HANDOFF_LANE_DIR)
	bash flow/handoff/check_views.sh dbs_top $(HANDOFF_TOP_DIR)

handoff-lane:
	$(handoff_level)

handoff-top: handoff-lane
	$(handoff_level)

# Both levels' views, or a sample with one view missing and one empty, which
# must fail
handoff-check:
	bash flow/handoff/check_views.sh dbs_lane $(HANDOFF_LANE_DIR)
	bash flow/handoff/check_views.sh dbs_top $(HANDOFF_TOP_DIR)

handoff-check-sample:
	rm -rf $(HANDOFF_WORK)/sample
	mkdir -p $(HANDOFF_WORK)/sample
	cp $(HANDOFF_LANE_DIR)/* $(HANDOFF_WORK)/sample/
	rm $(HANDOFF_WORK)/sample/dbs_lane_typ.spef
	: > $(HANDOFF_WORK)/sample/dbs_lane.shift.sdc
	if bash flow/handoff/check_views.sh dbs_lane $(HANDOFF_WORK)/sample; then \
	  echo "handoff-check-sample: a missing and an empty view passed"; exit 1; \
	fi
	@echo "handoff-check-sample: failed as expected"

# Port budgets: the top's side of every partition port at each placement, by
# the top flow's own report script on the hand-off top, its flow parasitics
# and the partition views it was built with. A repair variant keeps only the
# fill stage's SDC, which then stands in for the final one.
HANDOFF_BUDGETS = $(HANDOFF_WORK)/budgets_$(HANDOFF_TOP)
HANDOFF_BUDGETS_RESULTS = $(HANDOFF_BUDGETS)/results/ihp-sg13g2/dbs_top/report
HANDOFF_BUDGETS_REPORT = $(HANDOFF_BUDGETS)/reports/ihp-sg13g2/dbs_top/report/dbs_top_final.rpt

handoff-budgets:
	@test -f $(HANDOFF_TOP_FROM)/6_final.odb || { echo "handoff: no routed database in $(HANDOFF_TOP_FROM)"; exit 1; }
	rm -rf $(HANDOFF_BUDGETS)
	mkdir -p $(HANDOFF_BUDGETS_RESULTS)
	ln -s $(abspath $(HANDOFF_TOP_FROM))/6_final.odb $(abspath $(HANDOFF_TOP_FROM))/6_final.spef $(HANDOFF_BUDGETS_RESULTS)/
	sdc=$(abspath $(HANDOFF_TOP_FROM))/6_final.sdc; [ -f $$sdc ] || sdc=$(abspath $(HANDOFF_TOP_FROM))/6_1_fill.sdc; \
	ln -s $$sdc $(HANDOFF_BUDGETS_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/dbs_top/config.mk \
	  WORK_HOME=$(HANDOFF_BUDGETS) FLOW_VARIANT=report NUM_CORES=$(HANDOFF_THREADS) \
	  LANE_ABSTRACT_DIR=$(abspath $(HANDOFF_TOP_VIEWS)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/dbs_top/report.tcl RUN_LOG_NAME_STEM=final_report TOP_REPORT_STAGE=final
	@grep -q "^Partition ports at slow" $(HANDOFF_BUDGETS_REPORT) || { echo "handoff: no port table in $(HANDOFF_BUDGETS_REPORT)"; exit 1; }
	@echo "handoff: port budgets in $(HANDOFF_BUDGETS_REPORT)"

# Scan chains of both levels traced and shifted, one log each
HANDOFF_CHAINS = $(HANDOFF_WORK)/chains

handoff-chains:
	mkdir -p $(HANDOFF_CHAINS)
	$(PYTHON) scripts/scan_shift.py --top dbs_lane --odb $(HANDOFF_LANE_FROM)/6_final.odb \
	  --work $(HANDOFF_CHAINS)/$(HANDOFF_LANE) > $(HANDOFF_CHAINS)/$(HANDOFF_LANE).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_CHAINS)/$(HANDOFF_LANE).log; exit 1; }
	$(PYTHON) scripts/scan_shift.py --top dbs_top --odb $(HANDOFF_TOP_FROM)/6_final.odb \
	  --odb $(HANDOFF_LANE_FROM)/6_final.odb --work $(HANDOFF_CHAINS)/$(HANDOFF_TOP) \
	  > $(HANDOFF_CHAINS)/$(HANDOFF_TOP).log 2>&1 || { tail -n 20 $(HANDOFF_CHAINS)/$(HANDOFF_TOP).log; exit 1; }
	grep -h "^chain\|SCAN SHIFT" $(HANDOFF_CHAINS)/$(HANDOFF_LANE).log $(HANDOFF_CHAINS)/$(HANDOFF_TOP).log

# Pin order table of both levels, generated into the documents, with the
# names of the runs that built the databases when they are given
HANDOFF_PIN_ORDER = doc/pin_order.rst
HANDOFF_LANE_RUN ?=
HANDOFF_TOP_RUN ?=

handoff-pin-order:
	rm -f $(HANDOFF_WORK)/pin_order.rst
	mkdir -p $(HANDOFF_WORK)
	PIN_ORDER_OUT=$(HANDOFF_WORK)/pin_order.rst PIN_ORDER_ODB=$(HANDOFF_LANE_FROM)/6_final.odb \
	  PIN_ORDER_RUN="$(HANDOFF_LANE_RUN)" $(HANDOFF_OPENROAD) scripts/pin_order.tcl
	PIN_ORDER_OUT=$(HANDOFF_WORK)/pin_order.rst PIN_ORDER_ODB=$(HANDOFF_TOP_FROM)/6_final.odb \
	  PIN_ORDER_RUN="$(HANDOFF_TOP_RUN)" $(HANDOFF_OPENROAD) scripts/pin_order.tcl
	mv $(HANDOFF_WORK)/pin_order.rst $(HANDOFF_PIN_ORDER)

# Hand-off SPEF against the sign-off run's SPEF of the same corner, net by net
# (total capacitance, each scaled by its file's C_UNIT), at both levels. The
# sign-off folders are those of the levels whose views were handed off.
HANDOFF_LANE_SIGNOFF ?= build/signoff/$(HANDOFF_LANE)
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(HANDOFF_TOP)

handoff-spef:
	@failed=0; \
	for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  echo "handoff-spef: dbs_lane at $$corner"; \
	  $(PYTHON) scripts/spef_compare.py $(HANDOFF_LANE_SIGNOFF)/parasitics/$$name.spef \
	    $(HANDOFF_LANE_DIR)/dbs_lane_$$corner.spef || failed=1; \
	  echo "handoff-spef: dbs_top at $$corner"; \
	  $(PYTHON) scripts/spef_compare.py $(HANDOFF_TOP_SIGNOFF)/parasitics/$$name.spef \
	    $(HANDOFF_TOP_DIR)/dbs_top_$$corner.spef || failed=1; \
	done; \
	exit $$failed
