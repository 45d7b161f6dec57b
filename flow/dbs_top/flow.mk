# Top-level flow on ORFS, from the project's root

TOP_WORK ?= $(CURDIR)/build/dbs_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/dbs_top/base

# The partition's abstract comes from its own flow. A run against other
# views names their folder in TOP_VIEWS_FROM and clears TOP_LANE_ABSTRACT.
TOP_LANE_ABSTRACT ?= dbs_lane-abstract
TOP_VIEWS_FROM ?= $(LANE_RESULTS)

# Placement and repair depend on the thread count, so it is fixed for every run.
# Eight threads take detailed routing, most of the run, to about half its time
# on four.
TOP_THREADS = 8
TOP_VIEWS = $(TOP_WORK)/views
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dbs_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  LANE_ABSTRACT_DIR=$(TOP_VIEWS)
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

.PHONY: dbs_top-stamps dbs_top-synth dbs_top-floorplan dbs_top-place dbs_top-cts dbs_top-grt \
  dbs_top-route dbs_top-final dbs_top-report dbs_top-repair dbs_top-picture dbs_top-ci \
  dbs_top-check-floorplan dbs_top-clean

# Content stamps
# ORFS judges its inputs by date and misses hooks and settings. Each stage has a
# stamp over its hook scripts and over config.mk up to the end of the stage's
# own section, and a changed stamp removes the results of that stage and of
# every later one. Synthesis covers the RTL and the SDC, and the layout stages
# the partition's views, its GDS at the end. A new checkout dates every input
# after the results, so the results that the stamps keep are then touched in
# their own order, and ORFS takes them as up to date.
TOP_CONFIG = flow/dbs_top/config.mk
TOP_STAGES = synth layout cts route final
TOP_SECTION_END_synth = Floorplan
TOP_SECTION_END_layout = Clock tree
TOP_SECTION_END_cts = Routing
TOP_SECTION_END_route = Finishing
TOP_HOOKS_layout = $(addprefix flow/dbs_top/, outline.tcl scan.tcl macro_place.tcl pins.tcl pdn.tcl \
  chains.tcl connect.tcl) $(wildcard flow/common/*.tcl)
TOP_HOOKS_cts = $(addprefix flow/dbs_top/, clock_pins.tcl clock_levels.tcl clock_balance.tcl scan_order.tcl cts.tcl) $(TOP_VIEWS)/dbs_lane_slow.insertion
TOP_HOOKS_route = flow/dbs_top/global_route.tcl flow/dbs_top/antenna.tcl
TOP_HOOKS_final = flow/dbs_top/final.tcl
TOP_RESULTS_synth = *
TOP_RESULTS_layout = [2-6]_*
TOP_RESULTS_cts = [4-6]_*
TOP_RESULTS_route = [5-6]_* route.guide
TOP_RESULTS_final = 6_*

# The partition's views
# The top works from its own copy of the partition's views, taken as each of
# its layout stages starts, so that a partition run never changes them under a
# top run. A copy whose content differs changes the stamps like any other input.
# While a partition run has removed some of its views, the held copy stays.
TOP_VIEW_FILES = dbs_lane.lef dbs_lane_slow.lib dbs_lane_typ.lib dbs_lane_fast.lib dbs_lane_slow.insertion \
  6_final.gds

define top_views
	@mkdir -p $(TOP_VIEWS)
	@missing=""; \
	for file in $(TOP_VIEW_FILES); do [ -f $(TOP_VIEWS_FROM)/$$file ] || missing="$$missing $$file"; done; \
	if [ -z "$$missing" ]; then \
	  for file in $(TOP_VIEW_FILES); do \
	    cmp -s $(TOP_VIEWS_FROM)/$$file $(TOP_VIEWS)/$$file || cp $(TOP_VIEWS_FROM)/$$file $(TOP_VIEWS)/ || exit 1; \
	  done; \
	else \
	  for file in $(TOP_VIEW_FILES); do \
	    [ -f $(TOP_VIEWS)/$$file ] || { echo "dbs_top: no partition view $$file, in $(TOP_VIEWS_FROM) or held"; exit 1; }; \
	  done; \
	  echo "dbs_top: partition views missing in $(TOP_VIEWS_FROM) ($$missing), the held copy stays"; \
	fi
endef

define top_stamps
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
	@scripts/touch_results.sh $(TOP_RESULTS)
endef

dbs_top-stamps:
	$(top_stamps)

# Stages
# Synthesis stops at the netlist, which needs no partition abstract.
dbs_top-synth: dbs_top-stamps
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

dbs_top-floorplan: $(TOP_LANE_ABSTRACT)
	$(top_views)
	$(top_stamps)
	$(TOP_ORFS) floorplan

# Placement, then slack, the worst paths and the top's side of every partition
# port, in reports/.../dbs_top_place.rpt
dbs_top-place: $(TOP_LANE_ABSTRACT)
	$(top_views)
	$(top_stamps)
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dbs_top/report.tcl RUN_LOG_NAME_STEM=place_report TOP_REPORT_STAGE=place

# Clock trees, the early SRAM branches and timing repair after them
dbs_top-cts: $(TOP_LANE_ABSTRACT)
	$(top_views)
	$(top_stamps)
	$(TOP_ORFS) cts

# Global route alone, to judge congestion and timing before detailed routing
dbs_top-grt: $(TOP_LANE_ABSTRACT)
	$(top_views)
	$(top_stamps)
	$(TOP_ORFS) grt

# Global and detailed routing with antenna repair, then filler cells
dbs_top-route: $(TOP_LANE_ABSTRACT)
	$(top_views)
	$(top_stamps)
	$(TOP_ORFS) route

# Final database with parasitics, netlist and the GDS with the partitions' own
# layout merged in
dbs_top-final: $(TOP_LANE_ABSTRACT)
	$(top_views)
	$(top_stamps)
	$(TOP_ORFS) finish

# Routed top: slack, clock arrivals and the top's side of every partition port
# per instance, at the slow corner with the flow's extracted parasitics, in
# reports/.../dbs_top_final.rpt
dbs_top-report: dbs_top-final
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dbs_top/report.tcl RUN_LOG_NAME_STEM=final_report TOP_REPORT_STAGE=final

# Repair rounds on the routed top (repair.tcl), each against the parasitics
# that sign-off extracts from the run it starts from. A round's new nets are
# sized on estimates, so rounds go on until one finds nothing to repair, and
# the run it started from becomes the flow variant repair, with its report and
# GDS. The target fails, after writing that variant, if the last round still
# found something. A round that stops with an error leaves the variant of
# the last complete round, so that sign-off and the changed top can go on from
# the best routed database, and the target then fails too. The rounds always
# run again when asked for, at most five of them.
TOP_REPAIR_ROUNDS = $(TOP_WORK)/results/ihp-sg13g2/dbs_top
TOP_REPAIR_SIGNOFF = build/signoff
TOP_REPAIR_MAX_ROUNDS = 5

dbs_top-repair: dbs_top-final
	@start=$(TOP_RESULTS); source=base; round=1; converged=0; stopped=0; \
	while [ $$round -le $(TOP_REPAIR_MAX_ROUNDS) ]; do \
	  echo "dbs_top: repair round $$round from $$source"; \
	  signoff run signoff/dbs_top.toml -D top=$$start --only parasitics \
	    --out $(TOP_REPAIR_SIGNOFF)/dbs_top_$$source -j 4 || exit 1; \
	  rm -rf $(TOP_REPAIR_ROUNDS)/repair$$round; \
	  TOP_REPAIR_START=$$start/6_final.odb TOP_REPAIR_RESULTS=$(TOP_REPAIR_ROUNDS)/repair$$round \
	    TOP_REPAIR_PARASITICS=$(CURDIR)/$(TOP_REPAIR_SIGNOFF)/dbs_top_$$source/parasitics \
	    $(TOP_ORFS) FLOW_VARIANT=repair$$round run RUN_SCRIPT=$(CURDIR)/flow/dbs_top/repair.tcl \
	    RUN_LOG_NAME_STEM=repair || { stopped=$$round; break; }; \
	  if [ -f $(TOP_REPAIR_ROUNDS)/repair$$round/clean ]; then converged=1; break; fi; \
	  $(TOP_ORFS) FLOW_VARIANT=repair$$round do-6_report || exit 1; \
	  start=$(TOP_REPAIR_ROUNDS)/repair$$round; source=repair$$round; round=$$((round + 1)); \
	done; \
	rm -rf $(TOP_REPAIR_ROUNDS)/repair; mkdir -p $(TOP_REPAIR_ROUNDS)/repair; \
	cp $$start/6_1_fill.odb $$start/6_1_fill.sdc $(TOP_REPAIR_ROUNDS)/repair/; \
	$(TOP_ORFS) FLOW_VARIANT=repair do-6_report do-gds || exit 1; \
	echo "dbs_top: repair variant from $$source after $$((converged ? round : round - 1)) rounds"; \
	[ $$stopped -eq 0 ] || { echo "dbs_top: repair round $$stopped stopped with an error, the variant is $$source"; exit 1; }; \
	[ $$converged -eq 1 ] || { echo "dbs_top: the last repair round still found misses"; exit 1; }

# Layout picture of the routed top for the records
dbs_top-picture: dbs_top-final
	klayout -zz -r flow/dbs_top/picture.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=runs/dbs_top-layout.png

# CI: through global placement, then the flow's own checks on that database
dbs_top-ci: $(TOP_LANE_ABSTRACT)
	$(top_views)
	$(top_stamps)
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
