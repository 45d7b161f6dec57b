# Top-level flow on ORFS, from the project's root

TOP_WORK ?= $(CURDIR)/build/dbs_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/dbs_top/base

# The partition's abstract comes from its own flow. A run against other
# views names their folder in LANE_ABSTRACT_DIR and clears TOP_LANE_ABSTRACT.
TOP_LANE_ABSTRACT ?= dbs_lane-abstract

# Placement and repair depend on the thread count, so it is fixed for every run.
# Eight threads take detailed routing, most of the run, to about half its time
# on four.
TOP_THREADS = 8
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dbs_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS)
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

.PHONY: dbs_top-stamps dbs_top-synth dbs_top-floorplan dbs_top-place dbs_top-cts dbs_top-grt \
  dbs_top-route dbs_top-final dbs_top-report dbs_top-repair dbs_top-picture dbs_top-ci \
  dbs_top-check-floorplan dbs_top-clean

# Content stamps
# ORFS judges its inputs by date and misses hooks and settings. Each stage has a
# stamp over its hook scripts and over config.mk up to the end of the stage's
# own section, and a changed stamp removes the results of that stage and of
# every later one. Synthesis covers the RTL and the SDC, and the layout stages
# the partition's views, its GDS at the end.
TOP_CONFIG = flow/dbs_top/config.mk
TOP_STAGES = synth layout cts route final
TOP_SECTION_END_synth = Floorplan
TOP_SECTION_END_layout = Clock tree
TOP_SECTION_END_cts = Routing
TOP_SECTION_END_route = Finishing
TOP_HOOKS_layout = $(addprefix flow/dbs_top/, outline.tcl scan.tcl macro_place.tcl pins.tcl pdn.tcl \
  chains.tcl connect.tcl) $(wildcard flow/common/*.tcl)
TOP_HOOKS_cts = flow/dbs_top/sram_clock.tcl flow/dbs_top/cts.tcl
TOP_HOOKS_route = flow/dbs_top/antenna.tcl
TOP_HOOKS_final = flow/dbs_top/final.tcl
TOP_RESULTS_synth = *
TOP_RESULTS_layout = [2-6]_*
TOP_RESULTS_cts = [4-6]_*
TOP_RESULTS_route = [5-6]_* route.guide
TOP_RESULTS_final = 6_*

dbs_top-stamps:
	@mkdir -p $(TOP_WORK)/stamps $(TOP_RESULTS)
	@files="$$($(TOP_ORFS) print-VERILOG_FILES | sed 's/^VERILOG_FILES://')"; \
	cat $$files $(addprefix flow/dbs_top/dbs_top., sdc common.sdc) > $(TOP_WORK)/stamps/inputs
	@views="$$($(TOP_ORFS) print-ADDITIONAL_LEFS print-ADDITIONAL_SLOW_LIBS print-ADDITIONAL_FAST_LIBS \
	  | sed 's/^[A-Z_]*://')"; \
	gds="$$($(TOP_ORFS) print-ADDITIONAL_GDS | sed 's/^[A-Z_]*://')"; \
	inputs=$(TOP_WORK)/stamps/inputs; \
	for stage in $(TOP_STAGES); do \
	  case $$stage in \
	    synth) end="$(TOP_SECTION_END_synth)"; hooks=""; results="$(TOP_RESULTS_synth)";; \
	    layout) end="$(TOP_SECTION_END_layout)"; hooks="$(TOP_HOOKS_layout) $$views"; \
	      results="$(TOP_RESULTS_layout)";; \
	    cts) end="$(TOP_SECTION_END_cts)"; hooks="$(TOP_HOOKS_cts)"; results="$(TOP_RESULTS_cts)";; \
	    route) end="$(TOP_SECTION_END_route)"; hooks="$(TOP_HOOKS_route)"; results="$(TOP_RESULTS_route)";; \
	    final) end=""; hooks="$(TOP_HOOKS_final) $$gds"; results="$(TOP_RESULTS_final)";; \
	  esac; \
	  for file in $$hooks; do [ ! -f $$file ] || cat $$file >> $$inputs; done; \
	  { cat $$inputs; if [ -n "$$end" ]; then sed "/^# $$end\$$/q" $(TOP_CONFIG); \
	    else cat $(TOP_CONFIG); fi; } | md5sum > $(TOP_WORK)/stamps/$$stage.new; \
	  if ! cmp -s $(TOP_WORK)/stamps/$$stage.new $(TOP_WORK)/stamps/$$stage.md5; then \
	    echo "dbs_top: $$stage inputs changed"; \
	    (cd $(TOP_RESULTS) && rm -f $$results); \
	  fi; \
	  mv $(TOP_WORK)/stamps/$$stage.new $(TOP_WORK)/stamps/$$stage.md5; \
	done

# Stages
# Synthesis stops at the netlist, which needs no partition abstract.
dbs_top-synth: dbs_top-stamps
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

dbs_top-floorplan: $(TOP_LANE_ABSTRACT) dbs_top-stamps
	$(TOP_ORFS) floorplan

# Placement, then slack, the worst paths and the top's side of every partition
# port, in reports/.../dbs_top_place.rpt
dbs_top-place: $(TOP_LANE_ABSTRACT) dbs_top-stamps
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dbs_top/report.tcl RUN_LOG_NAME_STEM=place_report TOP_REPORT_STAGE=place

# Clock trees, the early SRAM branches and timing repair after them
dbs_top-cts: $(TOP_LANE_ABSTRACT) dbs_top-stamps
	$(TOP_ORFS) cts

# Global route alone, to judge congestion and timing before detailed routing
dbs_top-grt: $(TOP_LANE_ABSTRACT) dbs_top-stamps
	$(TOP_ORFS) grt

# Global and detailed routing with antenna repair, then filler cells
dbs_top-route: $(TOP_LANE_ABSTRACT) dbs_top-stamps
	$(TOP_ORFS) route

# Final database with parasitics, netlist and the GDS with the partitions' own
# layout merged in
dbs_top-final: $(TOP_LANE_ABSTRACT) dbs_top-stamps
	$(TOP_ORFS) finish

# Routed top: slack, clock arrivals and the top's side of every partition port
# per instance, at the slow corner with the flow's extracted parasitics, in
# reports/.../dbs_top_final.rpt
dbs_top-report: dbs_top-final
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dbs_top/report.tcl RUN_LOG_NAME_STEM=final_report TOP_REPORT_STAGE=final

# Two repair rounds on the routed top (repair.tcl), each against the
# parasitics that sign-off extracts from its start, then the final report and
# GDS as the flow variant repair. The first round's new nets are sized on
# wire-load estimates, so the second one finishes what they left. The rounds
# always run again when asked for.
TOP_REPAIR_ROUNDS = $(TOP_WORK)/results/ihp-sg13g2/dbs_top
TOP_REPAIR_SIGNOFF = build/signoff

define top_repair_round
	signoff run signoff/dbs_top.toml -D top=$(1) --only parasitics --out $(TOP_REPAIR_SIGNOFF)/dbs_top_$(3) -j 4
	TOP_REPAIR_START=$(1)/6_final.odb TOP_REPAIR_RESULTS=$(TOP_REPAIR_ROUNDS)/$(2) \
	  TOP_REPAIR_PARASITICS=$(CURDIR)/$(TOP_REPAIR_SIGNOFF)/dbs_top_$(3)/parasitics \
	  $(TOP_ORFS) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/dbs_top/repair.tcl RUN_LOG_NAME_STEM=repair
	$(TOP_ORFS) FLOW_VARIANT=$(2) do-6_report
endef

dbs_top-repair: dbs_top-final
	$(call top_repair_round,$(TOP_RESULTS),repair1,base)
	$(call top_repair_round,$(TOP_REPAIR_ROUNDS)/repair1,repair,repair1)
	$(TOP_ORFS) FLOW_VARIANT=repair do-gds

# Layout picture of the routed top for the records
dbs_top-picture: dbs_top-final
	klayout -zz -r flow/dbs_top/picture.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=runs/dbs_top-layout.png

# CI: through global placement, then the flow's own checks on that database
dbs_top-ci: $(TOP_LANE_ABSTRACT) dbs_top-stamps
	$(TOP_ORFS) 3_3_place_gp
	for sdc in dbs_top dbs_top.func dbs_top.shift; do \
	  TOP_ODB=$(TOP_RESULTS)/3_3_place_gp.odb TOP_CHECK_SDC=flow/dbs_top/$$sdc.sdc \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dbs_top/checks.tcl \
	    RUN_LOG_NAME_STEM=checks_$$sdc || exit 1; \
	done
	PLACED_ODB=$(TOP_RESULTS)/3_3_place_gp.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl

dbs_top-check-floorplan: dbs_top-place
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl

dbs_top-clean:
	rm -rf $(TOP_WORK)
