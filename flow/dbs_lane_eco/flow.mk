# Accumulator change on the frozen lane partition, from the project's root

ECO_WORK ?= $(CURDIR)/build/dbs_lane_eco
ECO_BASE = $(ECO_WORK)/results/ihp-sg13g2/dbs_lane/base
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/dbs_lane/eco
ECO_VIEWS = $(ECO_WORK)/views
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_FROZEN = $(CURDIR)/build/dbs_lane/results/ihp-sg13g2/dbs_lane/base

# Placement, repair and routing depend on the thread count, so it is fixed
# for every run of the change.
ECO_THREADS = 6
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dbs_lane_eco/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_THREADS)
ECO_RUN = $(ECO_ORFS) FLOW_VARIANT=eco run
ECO_STAGE = bash flow/dbs_lane_eco/stage.sh
ECO_CONFIG = flow/dbs_lane_eco/config.mk flow/dbs_lane/config.mk

.PHONY: dbs_lane_eco-synth dbs_lane_eco-patch dbs_lane_eco-final dbs_lane_eco-views dbs_lane_eco-picture \
  eco-frozen eco-merge-slack scan-shift-lane-eco dbs_lane_eco-clean

# The frozen partition is built by its own flow when it is missing, and is
# never written here otherwise.
$(ECO_FROZEN)/6_final.odb:
	$(MAKE) dbs_lane-final

# Stages
# Each stage runs again only when the content of one of its inputs has
# changed (stage.sh), whatever the dates that ORFS would judge by.
dbs_lane_eco-synth: eco-sources
	$(ECO_STAGE) $(ECO_STAMPS)/synth.md5 $(ECO_BASE)/1_synth.odb \
	  build/eco/src/rtl/*.sv flow/dbs_lane/dbs_lane.sdc $(ECO_CONFIG) -- \
	  bash -c "$(ECO_ORFS) clean_synth && $(ECO_ORFS) synth"

# Netlist patch, placement and global route, detailed route, extraction, a
# repair round on the extracted parasitics with its own detailed route, and
# fill. A round judges the nets that it changes on global-route estimates,
# so a second round repairs on the extraction of the first one's routed
# result.
dbs_lane_eco-patch: dbs_lane_eco-synth $(ECO_FROZEN)/6_final.odb
	@mkdir -p $(ECO_RESULTS)
	$(ECO_STAGE) $(ECO_STAMPS)/patch.md5 $(ECO_RESULTS)/eco_1_patch.odb \
	  $(ECO_FROZEN)/6_final.odb $(ECO_FROZEN)/6_final.sdc $(ECO_FROZEN)/1_synth.odb $(ECO_BASE)/1_synth.odb \
	  flow/dbs_lane_eco/patch.tcl flow/common/fastroute.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/patch.tcl RUN_LOG_NAME_STEM=eco_1_patch
	$(ECO_STAGE) $(ECO_STAMPS)/route.md5 $(ECO_RESULTS)/eco_2_route.odb \
	  $(ECO_RESULTS)/eco_1_patch.odb $(ECO_RESULTS)/eco_1_patch.sdc flow/dbs_lane_eco/route.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	    ECO_ROUTE_INPUT=eco_1_patch ECO_ROUTE_OUTPUT=eco_2_route
	$(ECO_STAGE) $(ECO_STAMPS)/extract.md5 $(ECO_RESULTS)/eco_2_route.fast.spef \
	  $(ECO_RESULTS)/eco_2_route.odb $(ECO_RESULTS)/eco_2_route.sdc flow/dbs_lane_eco/extract.tcl \
	  flow/common/signoff_rc.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/extract.tcl RUN_LOG_NAME_STEM=eco_2_extract \
	    ECO_EXTRACT_INPUT=eco_2_route
	$(ECO_STAGE) $(ECO_STAMPS)/repair.md5 $(ECO_RESULTS)/eco_3_repair.odb \
	  $(ECO_RESULTS)/eco_2_route.odb $(ECO_RESULTS)/eco_2_route.sdc $(ECO_RESULTS)/eco_2_route.slow.spef \
	  $(ECO_RESULTS)/eco_2_route.fast.spef \
	  $(ECO_FROZEN)/6_final.odb \
	  flow/dbs_lane_eco/repair.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/repair.tcl RUN_LOG_NAME_STEM=eco_3_repair \
	    ECO_REPAIR_INPUT=eco_2_route ECO_REPAIR_OUTPUT=eco_3_repair
	$(ECO_STAGE) $(ECO_STAMPS)/reroute.md5 $(ECO_RESULTS)/eco_4_route.odb \
	  $(ECO_RESULTS)/eco_3_repair.odb $(ECO_RESULTS)/eco_3_repair.sdc flow/dbs_lane_eco/route.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/route.tcl RUN_LOG_NAME_STEM=eco_4_route \
	    ECO_ROUTE_INPUT=eco_3_repair ECO_ROUTE_OUTPUT=eco_4_route
	$(ECO_STAGE) $(ECO_STAMPS)/extract2.md5 $(ECO_RESULTS)/eco_4_route.fast.spef \
	  $(ECO_RESULTS)/eco_4_route.odb $(ECO_RESULTS)/eco_4_route.sdc flow/dbs_lane_eco/extract.tcl \
	  flow/common/signoff_rc.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/extract.tcl RUN_LOG_NAME_STEM=eco_4_extract \
	    ECO_EXTRACT_INPUT=eco_4_route
	$(ECO_STAGE) $(ECO_STAMPS)/repair2.md5 $(ECO_RESULTS)/eco_5_repair.odb \
	  $(ECO_RESULTS)/eco_4_route.odb $(ECO_RESULTS)/eco_4_route.sdc $(ECO_RESULTS)/eco_4_route.slow.spef \
	  $(ECO_RESULTS)/eco_4_route.fast.spef \
	  $(ECO_FROZEN)/6_final.odb \
	  flow/dbs_lane_eco/repair.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/repair.tcl RUN_LOG_NAME_STEM=eco_5_repair \
	    ECO_REPAIR_INPUT=eco_4_route ECO_REPAIR_OUTPUT=eco_5_repair
	$(ECO_STAGE) $(ECO_STAMPS)/reroute2.md5 $(ECO_RESULTS)/eco_6_route.odb \
	  $(ECO_RESULTS)/eco_5_repair.odb $(ECO_RESULTS)/eco_5_repair.sdc flow/dbs_lane_eco/route.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/route.tcl RUN_LOG_NAME_STEM=eco_6_route \
	    ECO_ROUTE_INPUT=eco_5_repair ECO_ROUTE_OUTPUT=eco_6_route
	$(ECO_STAGE) $(ECO_STAMPS)/fill.md5 $(ECO_RESULTS)/6_1_fill.odb \
	  $(ECO_RESULTS)/eco_6_route.odb $(ECO_RESULTS)/eco_6_route.sdc flow/dbs_lane_eco/fill.tcl $(ECO_CONFIG) -- \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane_eco/fill.tcl RUN_LOG_NAME_STEM=eco_7_fill \
	    ECO_FILL_INPUT=eco_6_route

# ORFS's final stage on the filled database: parasitics, netlist, GDS. The
# final SDC is the fill stage's, as ORFS copies it for its own variants.
dbs_lane_eco-final: dbs_lane_eco-patch
	$(ECO_STAGE) $(ECO_STAMPS)/final.md5 $(ECO_RESULTS)/6_final.sdc \
	  $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(ECO_CONFIG) -- \
	  bash -c "$(ECO_ORFS) FLOW_VARIANT=eco do-6_report do-gds && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc"

# Views for the top: LEF, and Liberty at each corner from a session of its
# own (flow/dbs_lane/abstract.tcl), since a session with several corners
# gives every view the slow corner's clock-to-output.
dbs_lane_eco-views: dbs_lane_eco-final
	$(ECO_STAGE) $(ECO_STAMPS)/views.md5 $(ECO_VIEWS)/dbs_lane_fast.insertion \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds \
	  flow/dbs_lane/abstract.tcl $(ECO_CONFIG) -- \
	  bash -c "for corner in slow typ fast; do \
	    LANE_CORNER=\$$corner $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/dbs_lane/abstract.tcl \
	      RUN_LOG_NAME_STEM=abstract_\$$corner || exit 1; \
	  done; \
	  mkdir -p $(ECO_VIEWS) && cp $(ECO_RESULTS)/dbs_lane.lef $(ECO_RESULTS)/6_final.gds \
	    $(ECO_RESULTS)/dbs_lane_slow.lib $(ECO_RESULTS)/dbs_lane_typ.lib $(ECO_RESULTS)/dbs_lane_fast.lib \
	    $(ECO_RESULTS)/dbs_lane_slow.insertion $(ECO_RESULTS)/dbs_lane_typ.insertion \
	    $(ECO_RESULTS)/dbs_lane_fast.insertion $(ECO_VIEWS)/"

# Layout picture with the cells that the change added
dbs_lane_eco-picture: dbs_lane_eco-final
	ECO_ODB=$(ECO_RESULTS)/6_final.odb FROZEN_ODB=$(ECO_FROZEN)/6_final.odb BOXES=$(ECO_WORK)/picture.boxes \
	  openroad -exit -no_init -no_splash -threads 1 flow/dbs_lane_eco/picture.tcl
	klayout -zz -r flow/dbs_lane_eco/picture.py -rd boxes=$(ECO_WORK)/picture.boxes -rd png=runs/dbs_lane_eco-layout.png

# Outline, pins, pin order, ports and placement against the frozen partition,
# by the sign-off command's own frozen check
eco-frozen: dbs_lane_eco-final
	$(SIGNOFF) run signoff/dbs_lane_eco.toml --only frozen --out build/signoff/eco_frozen

# Merge stage setup slack at slow on the sign-off netlist and parasitics of
# the full sign-off run (build/signoff/dbs_lane_eco). The change must leave
# positive slack there.
ECO_SIGNOFF = build/signoff/dbs_lane_eco
ECO_MERGE_MINIMUM = 0.0

eco-merge-slack:
	MERGE_NETLIST=$(ECO_SIGNOFF)/layout/final.v MERGE_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  MERGE_MINIMUM=$(ECO_MERGE_MINIMUM) $(CHECKS_STA) scripts/merge_slack.tcl

# Scan shift through every chain of the changed partition
scan-shift-lane-eco: dbs_lane_eco-final
	$(PYTHON) scripts/scan_shift.py --top dbs_lane --odb $(ECO_RESULTS)/6_final.odb --work $(CHECKS_WORK)/scan_lane_eco

dbs_lane_eco-clean:
	rm -rf $(ECO_WORK)
