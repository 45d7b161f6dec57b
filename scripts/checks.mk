# Project checks beside the sign-off command: scan shift, four-state reset and flat timing

CHECKS_WORK ?= $(CURDIR)/build/checks
PYTHON ?= python3

# Final databases of both levels, the top after its repair round
SCAN_LANE_ODB ?= build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/6_final.odb
SCAN_TOP_ODB ?= build/dbs_top/results/ihp-sg13g2/dbs_top/repair/6_final.odb

# Netlists and parasitics that the sign-off runs of both levels wrote
FLAT_SIGNOFF_TOP ?= build/signoff/dbs_top
FLAT_SIGNOFF_LANE ?= build/signoff/dbs_lane
FLAT_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C

# Placed databases, for flat timing before routing
FLAT_PLACED_TOP_ODB ?= build/dbs_top/results/ihp-sg13g2/dbs_top/base/3_place.odb
FLAT_PLACED_LANE_ODB ?= build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/3_place.odb

# Design sources of the four-state run, in order; empty for the RTL
XPROP_FILES ?=

CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads 4
CHECKS_STA = sta -exit -no_init -no_splash -threads 4

.PHONY: scan-shift-lane scan-shift-top xprop flat-timing flat-timing-placed flat-timing-sample merge-slack \
  antenna-strict-lane antenna-strict-top antenna-strict-sample

# scan shift through every chain
scan-shift-lane:
	$(PYTHON) scripts/scan_shift.py --top dbs_lane --odb $(SCAN_LANE_ODB) --work $(CHECKS_WORK)/scan_lane

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --top dbs_top --odb $(SCAN_TOP_ODB) --odb $(SCAN_LANE_ODB) \
	  --work $(CHECKS_WORK)/scan_top

# no unknown control output after reset
xprop:
	scripts/xprop_reset.sh --work $(CHECKS_WORK)/xprop $(if $(strip $(XPROP_FILES)),--files "$(XPROP_FILES)")

# Flat timing, one sta session per corner. Both corners always run, and the
# target fails if either does.
flat-timing:
	@failed=0; \
	for pair in $(FLAT_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  FLAT_CORNER=$$corner FLAT_REPORT=$(CHECKS_WORK)/flat_timing_$$corner.rpt \
	  FLAT_TOP_NETLIST=$(FLAT_SIGNOFF_TOP)/layout/final.v FLAT_LANE_NETLIST=$(FLAT_SIGNOFF_LANE)/layout/final.v \
	  FLAT_TOP_SPEF=$(FLAT_SIGNOFF_TOP)/parasitics/$$name.spef FLAT_LANE_SPEF=$(FLAT_SIGNOFF_LANE)/parasitics/$$name.spef \
	  $(CHECKS_STA) scripts/flat_timing.tcl || failed=1; \
	done; \
	exit $$failed

# The same on placed databases, with parasitics estimated from placement and
# clocks still ideal
flat-timing-placed:
	FLAT_ODB=$(FLAT_PLACED_TOP_ODB) FLAT_OUT=$(CHECKS_WORK)/placed/dbs_top $(CHECKS_OPENROAD) scripts/flat_views.tcl
	FLAT_ODB=$(FLAT_PLACED_LANE_ODB) FLAT_OUT=$(CHECKS_WORK)/placed/dbs_lane $(CHECKS_OPENROAD) scripts/flat_views.tcl
	@failed=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_CLOCKS=ideal FLAT_REPORT=$(CHECKS_WORK)/flat_timing_placed_$$corner.rpt \
	  FLAT_TOP_NETLIST=$(CHECKS_WORK)/placed/dbs_top.v FLAT_LANE_NETLIST=$(CHECKS_WORK)/placed/dbs_lane.v \
	  FLAT_TOP_SPEF=$(CHECKS_WORK)/placed/dbs_top.spef FLAT_LANE_SPEF=$(CHECKS_WORK)/placed/dbs_lane.spef \
	  $(CHECKS_STA) scripts/flat_timing.tcl || failed=1; \
	done; \
	exit $$failed

# A top netlist whose partitions get no clk must stop flat timing at its
# clock arrival table.
FLAT_SAMPLE = $(CHECKS_WORK)/flat_sample

flat-timing-sample:
	mkdir -p $(FLAT_SAMPLE)
	$(PYTHON) scripts/flat_timing_sample.py --netlist $(FLAT_SIGNOFF_TOP)/layout/final.v --out $(FLAT_SAMPLE)/dbs_top.v
	@FLAT_CORNER=slow FLAT_REPORT=$(FLAT_SAMPLE)/flat_timing_slow.rpt \
	  FLAT_TOP_NETLIST=$(FLAT_SAMPLE)/dbs_top.v FLAT_LANE_NETLIST=$(FLAT_SIGNOFF_LANE)/layout/final.v \
	  FLAT_TOP_SPEF=$(FLAT_SIGNOFF_TOP)/parasitics/slow_1p08V_125C.spef \
	  FLAT_LANE_SPEF=$(FLAT_SIGNOFF_LANE)/parasitics/slow_1p08V_125C.spef \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(FLAT_SAMPLE)/flat_timing.log 2>&1; \
	status=$$?; \
	tail -n 4 $(FLAT_SAMPLE)/flat_timing.log; \
	if [ $$status -eq 0 ]; then \
	  echo "flat-timing-sample: flat timing passed without clk at the partitions"; exit 1; \
	fi; \
	if ! grep -q "clk reaches too few groups of registers" $(FLAT_SAMPLE)/flat_timing.log; then \
	  echo "flat-timing-sample: flat timing stopped, but not at its clock arrival table"; exit 1; \
	fi; \
	echo "flat-timing-sample: flat timing failed as expected"

# Merge stage setup slack of the partition at slow, at least 1.5 ns
merge-slack:
	MERGE_NETLIST=$(FLAT_SIGNOFF_LANE)/layout/final.v MERGE_SPEF=$(FLAT_SIGNOFF_LANE)/parasitics/slow_1p08V_125C.spef \
	  $(CHECKS_STA) scripts/merge_slack.tcl

# Antenna rules on the final GDS, with the diodes counted layer by layer
ANTENNA_LANE_GDS ?= build/dbs_lane/results/ihp-sg13g2/dbs_lane/base/6_final.gds
ANTENNA_TOP_GDS ?= build/dbs_top/results/ihp-sg13g2/dbs_top/repair/6_final.gds

antenna-strict-lane:
	bash scripts/antenna_strict.sh --gds $(ANTENNA_LANE_GDS) --top dbs_lane --work $(CHECKS_WORK)/antenna_lane --threads 4

antenna-strict-top:
	bash scripts/antenna_strict.sh --gds $(ANTENNA_TOP_GDS) --top dbs_top --work $(CHECKS_WORK)/antenna_top --threads 4

# One gate under a 20 um plate must fail and under a 2 um plate must pass.
antenna-strict-sample:
	mkdir -p $(CHECKS_WORK)/antenna_sample
	for plate in 2 20; do \
	  klayout -b -r scripts/antenna_sample.py -rd out=$(CHECKS_WORK)/antenna_sample/plate$$plate.gds \
	    -rd plate=$$plate || exit 1; \
	done
	bash scripts/antenna_strict.sh --gds $(CHECKS_WORK)/antenna_sample/plate2.gds --top antenna_sample \
	  --work $(CHECKS_WORK)/antenna_sample/plate2 --threads 1
	if bash scripts/antenna_strict.sh --gds $(CHECKS_WORK)/antenna_sample/plate20.gds --top antenna_sample \
	  --work $(CHECKS_WORK)/antenna_sample/plate20 --threads 1; then \
	  echo "antenna-strict-sample: the 20 um plate passed"; exit 1; \
	fi

# Update rate of four-corner-radar scenes, outside CI
RATE_SWEEP_SCENES ?= 384

.PHONY: rate-scenes rate-sweep

rate-scenes:
	bash scripts/rate_scenes.sh --work $(CHECKS_WORK)/rate_scenes

rate-sweep:
	bash scripts/rate_scenes.sh --scenes $(RATE_SWEEP_SCENES) --work $(CHECKS_WORK)/rate_sweep
