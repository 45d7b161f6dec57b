# Lane partition flow on ORFS, from the project's root

LANE_WORK ?= $(CURDIR)/build/dbs_lane
LANE_RESULTS = $(LANE_WORK)/results/ihp-sg13g2/dbs_lane/base

# Placement, repair and routing depend on the thread count, so it is fixed for
# every run. Eight threads take detailed routing, the longest stage, to about
# half its time on four.
LANE_THREADS = 8
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dbs_lane/config.mk WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_THREADS)
LANE_OPENROAD = openroad -exit -no_init -no_splash -threads $(LANE_THREADS)

.PHONY: dbs_lane-stamps dbs_lane-synth dbs_lane-floorplan dbs_lane-place dbs_lane-cts \
  dbs_lane-grt dbs_lane-route dbs_lane-final dbs_lane-abstract dbs_lane-picture dbs_lane-ci \
  dbs_lane-check-floorplan dbs_lane-clean

# Content stamps
# ORFS judges its inputs by date and misses hooks and settings. Each stage has a
# stamp over its hook scripts and over config.mk up to the end of the stage's
# own section, and a changed stamp removes the results of that stage and of
# every later one. Synthesis also covers the RTL and the SDC. A new checkout
# dates every input after the results, so the results that the stamps keep
# are then touched in their own order, and ORFS takes them as up to date.
LANE_CONFIG = flow/dbs_lane/config.mk
LANE_STAGES = synth floorplan place cts route final
LANE_SECTION_END_synth = Floorplan
LANE_SECTION_END_floorplan = Placement
LANE_SECTION_END_place = Clock tree
LANE_SECTION_END_cts = Routing
LANE_SECTION_END_route = Finishing
LANE_HOOKS_floorplan = $(addprefix flow/dbs_lane/, outline.tcl pins.tcl scan.tcl macros.tcl pdn.tcl) \
  flow/common/tracks.tcl flow/common/fastroute.tcl
LANE_HOOKS_place = flow/dbs_lane/chains.tcl flow/dbs_lane/connect.tcl
LANE_HOOKS_cts = flow/dbs_lane/sram_clock.tcl flow/dbs_lane/cts.tcl
LANE_HOOKS_route = $(addprefix flow/dbs_lane/, grt_pre.tcl antenna.tcl grt_post.tcl connect.tcl)
LANE_RESULTS_synth = *
LANE_RESULTS_floorplan = [2-6]_*
LANE_RESULTS_place = [3-6]_*
LANE_RESULTS_cts = [4-6]_*
LANE_RESULTS_route = [5-6]_* route.guide
LANE_RESULTS_final = 6_* dbs_lane.lef dbs_lane_*.lib dbs_lane_*.insertion

dbs_lane-stamps:
	@mkdir -p $(LANE_WORK)/stamps $(LANE_RESULTS)
	@files="$$($(LANE_ORFS) print-VERILOG_FILES | sed 's/^VERILOG_FILES://')"; \
	cat $$files flow/dbs_lane/dbs_lane.sdc > $(LANE_WORK)/stamps/inputs
	@inputs=$(LANE_WORK)/stamps/inputs; \
	for stage in $(LANE_STAGES); do \
	  case $$stage in \
	    synth) end="$(LANE_SECTION_END_synth)"; hooks=""; results="$(LANE_RESULTS_synth)";; \
	    floorplan) end="$(LANE_SECTION_END_floorplan)"; hooks="$(LANE_HOOKS_floorplan)"; \
	      results="$(LANE_RESULTS_floorplan)";; \
	    place) end="$(LANE_SECTION_END_place)"; hooks="$(LANE_HOOKS_place)"; results="$(LANE_RESULTS_place)";; \
	    cts) end="$(LANE_SECTION_END_cts)"; hooks="$(LANE_HOOKS_cts)"; results="$(LANE_RESULTS_cts)";; \
	    route) end="$(LANE_SECTION_END_route)"; hooks="$(LANE_HOOKS_route)"; results="$(LANE_RESULTS_route)";; \
	    final) end=""; hooks=""; results="$(LANE_RESULTS_final)";; \
	  esac; \
	  [ -z "$$hooks" ] || cat $$hooks >> $$inputs; \
	  { cat $$inputs; if [ -n "$$end" ]; then sed "/^# $$end\$$/q" $(LANE_CONFIG); \
	    else cat $(LANE_CONFIG); fi; } | md5sum > $(LANE_WORK)/stamps/$$stage.new; \
	  if ! cmp -s $(LANE_WORK)/stamps/$$stage.new $(LANE_WORK)/stamps/$$stage.md5; then \
	    echo "dbs_lane: $$stage inputs changed"; \
	    (cd $(LANE_RESULTS) && rm -f $$results); \
	  fi; \
	  mv $(LANE_WORK)/stamps/$$stage.new $(LANE_WORK)/stamps/$$stage.md5; \
	done
	@scripts/touch_results.sh $(LANE_RESULTS)

# Stages
dbs_lane-synth: dbs_lane-stamps
	$(LANE_ORFS) synth

dbs_lane-floorplan: dbs_lane-stamps
	$(LANE_ORFS) floorplan

dbs_lane-place: dbs_lane-stamps
	$(LANE_ORFS) place

dbs_lane-cts: dbs_lane-stamps
	$(LANE_ORFS) cts

# Global route alone, to judge congestion and timing before detailed routing
dbs_lane-grt: dbs_lane-stamps
	$(LANE_ORFS) grt

# Global and detailed routing with antenna repair, then filler cells
dbs_lane-route: dbs_lane-stamps
	$(LANE_ORFS) route

# Final database with parasitics, netlist and GDS
dbs_lane-final: dbs_lane-stamps
	$(LANE_ORFS) finish

# CI: through global placement, then the flow's own checks on that database
dbs_lane-ci: dbs_lane-stamps
	$(LANE_ORFS) 3_3_place_gp
	for sdc in dbs_lane dbs_lane.func dbs_lane.shift; do \
	  LANE_ODB=$(LANE_RESULTS)/3_3_place_gp.odb LANE_CHECK_SDC=flow/dbs_lane/$$sdc.sdc \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dbs_lane/checks.tcl \
	    RUN_LOG_NAME_STEM=checks_$$sdc || exit 1; \
	done
	PLACED_ODB=$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_OPENROAD) scripts/check_floorplan.tcl

dbs_lane-check-floorplan: dbs_lane-place
	PLACED_ODB=$(LANE_RESULTS)/3_place.odb $(LANE_OPENROAD) scripts/check_floorplan.tcl

# Routed abstract for the top: the LEF, and Liberty at each corner written in a
# session of its own, since a session with several corners gives every view the
# slow corner's clock-to-output.
dbs_lane-abstract: dbs_lane-final
	for corner in slow typ fast; do \
	  LANE_CORNER=$$corner $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dbs_lane/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# Layout picture of the routed partition for the records
dbs_lane-picture: dbs_lane-final
	klayout -zz -r flow/dbs_lane/picture.py -rd gds=$(LANE_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=runs/dbs_lane-layout.png

dbs_lane-clean:
	rm -rf $(LANE_WORK)
