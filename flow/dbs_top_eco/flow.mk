# Top with the changed partition (dbs_top_eco)
# The frozen top's routed database, after its repair rounds, is taken as it
# stands, and its final stage runs again with the changed partition's views:
# timing report and parasitics on the new Liberty, and the GDS merged with the
# new partition GDS. The top's own cells change only in a repair round that
# the new views call for (dbs_top_eco-repair).

TOP_ECO_WORK ?= $(CURDIR)/build/dbs_top_eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/ihp-sg13g2/dbs_top/eco
TOP_ECO_FROZEN = $(TOP_WORK)/results/ihp-sg13g2/dbs_top/repair
TOP_ECO_LANE_VIEWS ?= $(CURDIR)/build/dbs_lane_eco/views
TOP_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dbs_top/config.mk WORK_HOME=$(TOP_ECO_WORK) NUM_CORES=$(TOP_THREADS) \
  LANE_ABSTRACT_DIR=$(TOP_ECO_WORK)/views FLOW_VARIANT=eco

.PHONY: dbs_top_eco dbs_top_eco-picture

# The changed partition must keep the frozen abstract's outline and pins, which
# its own sign-off run proves ([frozen] of dbs_lane_eco). The top's database
# holds the partition as the frozen LEF, so a LEF that differs in anything
# stops the run here.
dbs_top_eco:
	@for file in $(TOP_VIEW_FILES); do \
	  [ -s $(TOP_ECO_LANE_VIEWS)/$$file ] || { echo "dbs_top_eco: no changed partition view $$file"; exit 1; }; \
	done
	@[ -s $(TOP_ECO_FROZEN)/6_1_fill.odb ] || { echo "dbs_top_eco: no frozen top in $(TOP_ECO_FROZEN)"; exit 1; }
	@cmp -s $(TOP_ECO_LANE_VIEWS)/dbs_lane.lef $(TOP_VIEWS)/dbs_lane.lef || \
	  { echo "dbs_top_eco: the changed partition's LEF differs from the one the top was built with"; exit 1; }
	rm -rf $(TOP_ECO_WORK)/views $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_WORK)/views $(TOP_ECO_RESULTS)
	cp $(addprefix $(TOP_ECO_LANE_VIEWS)/,$(TOP_VIEW_FILES)) $(TOP_ECO_WORK)/views/
	cp $(TOP_ECO_FROZEN)/6_1_fill.odb $(TOP_ECO_FROZEN)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ECO_ORFS) do-6_report do-gds

dbs_top_eco-picture:
	klayout -zz -r flow/dbs_top/picture.py -rd gds=$(TOP_ECO_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=runs/dbs_top_eco-layout.png

# Own checks with the changed partition: flat timing at slow and fast, scan
# shift through every chain with the new chain lengths, the four-state reset
# run of the patched RTL, and the stricter antenna deck on the new top GDS
ECO_CHECKS = $(CURDIR)/build/checks_eco
ECO_LANE_ODB = build/dbs_lane_eco/results/ihp-sg13g2/dbs_lane/eco/6_final.odb

.PHONY: flat-timing-eco scan-shift-top-eco xprop-eco antenna-strict-top-eco

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing CHECKS_WORK=$(ECO_CHECKS) \
	  FLAT_SIGNOFF_TOP=build/signoff/dbs_top_eco FLAT_SIGNOFF_LANE=build/signoff/dbs_lane_eco

scan-shift-top-eco:
	$(MAKE) --no-print-directory scan-shift-top CHECKS_WORK=$(ECO_CHECKS) \
	  SCAN_TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb SCAN_LANE_ODB=$(ECO_LANE_ODB)

xprop-eco: eco-sources
	scripts/xprop_reset.sh --work $(ECO_CHECKS)/xprop --files "build/eco/src/rtl/dbs_pkg.sv \
	  $$(ls build/eco/src/rtl/*.sv | grep -v -e '/dbs_pkg.sv$$' -e '/dbs_top.sv$$' | tr '\n' ' ') build/eco/src/rtl/dbs_top.sv"

antenna-strict-top-eco:
	$(MAKE) --no-print-directory antenna-strict-top CHECKS_WORK=$(ECO_CHECKS) \
	  ANTENNA_TOP_GDS=$(TOP_ECO_RESULTS)/6_final.gds
