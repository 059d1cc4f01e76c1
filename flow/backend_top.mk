.PHONY: cts-top route-top final-top

# top from placement to GDS through the stock flow, each stage's figures taken from its log
TOP_LOGS := $(TOP_WORK)/logs/asap7/sgw/base
TOP_FINAL := build/sgw/final
top_figures = @grep -h -E '^($(1)):' $(2) || { echo "no figures in $(2)"; exit 1; }

# clock tree
cts-top: place-top
	$(TOP_FLOW) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc
	$(call top_figures,clock tree,$(TOP_LOGS)/4_1_cts.log)

# global route, which stops the run on overflow or far missed setup, then detailed route and fill
route-top: cts-top
	$(TOP_FLOW) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
	$(call top_figures,global route,$(TOP_LOGS)/5_1_grt.log)
	@grep -h -E 'Number of violations|DRT-0199' $(TOP_LOGS)/5_2_route.log | tail -1

# ECO on the routed top, one session a step: inputs far from their first cells buffered at the pin, scan clock legs
# matched, then hold repaired in capture and in shift,
# then the functional mode's setup and hold, the scan enables' slew, and a second round of the three in which the
# nets of the functional paths with little setup slack take no hold buffer. The slew repair speeds up scan enable
# branches, and last in the stage it left scan_en to u_reg_file.scratch[0] 1.9 ps under hold in capture at FF at
# sign-off (working tree after run r24), so the second round's test-mode repairs come after it. Its database is
# the routed design of a flow variant of its own.
# The router's extraction gives the long scan clock legs more capacitance than sign-off's, so in sign-off the
# partitions' clock pins arrive 6 to 13 ps earlier against the top's registers than the ECO sees (run r16). In the
# test modes the registers that take partition outputs get this much more hold uncertainty in the ECO (ps).
ECO_LOGS := $(TOP_WORK)/logs/asap7/sgw/eco
ECO_HOLD_MARGIN := 3
ECO_PARTITION_HOLD_EXTRA := 15
# Flat timing counts the test clock's port budgets from a reference about 12 ps earlier than the top's own (run r19),
# so in the test modes the register and reset inputs get this much more hold in the ECO (ps).
ECO_PORT_HOLD_EXTRA := 15
# An input whose loads lie farther than this from its pin gets a buffer at the pin, so that its timing views hold (um).
ECO_PORT_REACH := 20
ECO_SESSION = ECO_MODE=$(1) ECO_ROUND=$(4) ECO_SDC=constraints/sgw_$(if $(filter legs,$(1)),capture,$(if $(filter slew ports,$(1)),func,$(1))).sdc \
  ECO_IN=$(2) ECO_OUT=$(3) ECO_PORT_REACH=$(ECO_PORT_REACH) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PARTITION_HOLD_EXTRA=$(ECO_PARTITION_HOLD_EXTRA) \
  ECO_PORT_HOLD_EXTRA=$(ECO_PORT_HOLD_EXTRA) EXTRACT_LEFS='$(CHECK_LEFS) $(CURDIR)/$(PARTITION_VIEWS)/sgw_partition.lef' \
  $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/sgw/eco.tcl RUN_LOG_NAME_STEM=eco_$(1)_$(4) > /dev/null

build/sgw/eco.sha: FORCE
	$(call stamp,$@,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc flow/sgw/eco.tcl $(VIEW_EXTRACTION_FILES) $(TOP_CONSTRAINTS) \
	  $(wildcard tools/hooks/eco_*.tcl) flow/sgw/config.mk flow/backend_top.mk,$(ECO_PORT_REACH) $(ECO_HOLD_MARGIN) $(ECO_PARTITION_HOLD_EXTRA) $(ECO_PORT_HOLD_EXTRA))

$(TOP_FINAL_RESULTS)/5_route.odb: build/sgw/eco.sha
	rm -rf $(TOP_FINAL_RESULTS) $(ECO_LOGS) $(TOP_WORK)/reports/asap7/sgw/eco $(TOP_WORK)/objects/asap7/sgw/eco
	mkdir -p $(TOP_FINAL_RESULTS)
	$(call ECO_SESSION,ports,$(TOP_RESULTS)/5_route.odb,$(TOP_FINAL_RESULTS)/eco_ports.odb,1)
	$(call ECO_SESSION,legs,$(TOP_FINAL_RESULTS)/eco_ports.odb,$(TOP_FINAL_RESULTS)/eco_legs.odb,1)
	$(call ECO_SESSION,capture,$(TOP_FINAL_RESULTS)/eco_legs.odb,$(TOP_FINAL_RESULTS)/eco_capture_1.odb,1)
	$(call ECO_SESSION,shift,$(TOP_FINAL_RESULTS)/eco_capture_1.odb,$(TOP_FINAL_RESULTS)/eco_shift_1.odb,1)
	$(call ECO_SESSION,func,$(TOP_FINAL_RESULTS)/eco_shift_1.odb,$(TOP_FINAL_RESULTS)/eco_func_1.odb,1)
	$(call ECO_SESSION,slew,$(TOP_FINAL_RESULTS)/eco_func_1.odb,$(TOP_FINAL_RESULTS)/eco_slew_1.odb,1)
	$(call ECO_SESSION,capture,$(TOP_FINAL_RESULTS)/eco_slew_1.odb,$(TOP_FINAL_RESULTS)/eco_capture_2.odb,2)
	$(call ECO_SESSION,shift,$(TOP_FINAL_RESULTS)/eco_capture_2.odb,$(TOP_FINAL_RESULTS)/eco_shift_2.odb,2)
	$(call ECO_SESSION,func,$(TOP_FINAL_RESULTS)/eco_shift_2.odb,$(TOP_FINAL_RESULTS)/eco_func_2.odb,2)
	@grep -h -E '^eco' $(foreach step,ports_1 legs_1 capture_1 shift_1 func_1 slew_1 capture_2 shift_2 func_2,$(ECO_LOGS)/eco_$(step).log)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_FINAL_RESULTS)/5_route.sdc
	cp $(TOP_FINAL_RESULTS)/eco_func_2.odb $@

.PHONY: eco-top
eco-top: route-top
	$(MAKE) --no-print-directory $(TOP_FINAL_RESULTS)/5_route.odb

# final report and GDS with the partition merged, then the files that sign-off reads
final-top: eco-top
	$(TOP_FLOW) FLOW_VARIANT=eco -o $(TOP_FINAL_RESULTS)/5_route.odb -o $(TOP_FINAL_RESULTS)/5_route.sdc \
	  $(TOP_FINAL_RESULTS)/6_final.def $(TOP_FINAL_RESULTS)/6_final.gds
	$(call top_figures,final,$(ECO_LOGS)/6_report.log)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_FINAL_RESULTS)/6_final.def $(TOP_FINAL)/final.def
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FINAL)/final.gds
	cp build/sgw/synth/sgw.v build/sgw/synth/synth.v

# views of the routed top for the cluster: LEF abstract and Liberty for each mode at each corner, every view in a
# session of its own, with the partitions by their views at that corner and the top's wires from sign-off's
# extractor, as for the partition. Each mode's view is written from that mode's SDC: the functional one
# (sgw_CORNER.lib) holds the scan clocks, scan_mode and scan_en constant, those of shift and capture
# (sgw_MODE_CORNER.lib) define the scan clocks and time scan_en where the mode does. The test modes hold scan_mode
# high, so their views read the libraries with the clock gates' arc mended. Each view's session times every input of a
# gate on its own, as sign-off's timer does (the router's setting in VIEW_TIMER_HOOK).
TOP_VIEWS := build/sgw/views
TOP_VIEW_MODES := func shift capture
top_view_name = sgw_$(if $(filter func,$(1)),,$(1)_)$(2)
TOP_VIEW_LIBS := $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(TOP_VIEWS)/$(call top_view_name,$(mode),$(corner)).lib))
TOP_VIEW_FILES := $(TOP_VIEWS)/sgw.lef $(TOP_VIEW_LIBS)
TOP_VIEW_SPEF := $(TOP_VIEWS)/sgw.spef
TOP_VIEW_CMD = FLOW_HOME=$(FLOW_HOME) VIEW_DB=$(TOP_FINAL_RESULTS)/6_final.odb VIEW_TIMER_HOOK=$(VIEW_TIMER_HOOK) \
  $(ROUTER_CMD) flow/sgw/views.tcl
top_view_cell_libs = $(if $(filter func,$(1)),$(VIEW_LIBS_$(2)),$(MENDED_LIBS_$(2)))

build/sgw/views.sha: $(TOP_FINAL_RESULTS)/6_final.odb $(PARTITION_VIEW_FILES) FORCE
	$(call stamp,$@,$(TOP_FINAL_RESULTS)/6_final.odb $(PARTITION_VIEW_FILES) flow/sgw/views.tcl $(VIEW_TIMER_HOOK) $(VIEW_EXTRACTION_FILES) \
	  $(TOP_CONSTRAINTS),$(VIEW_CORNERS))

$(TOP_VIEW_SPEF): build/sgw/views.sha
	@mkdir -p $(@D)
	@echo "extraction of sgw for its views, log in $(@D)/extraction.log"
	@$(call VIEW_EXTRACTION,$(TOP_FINAL_RESULTS)/6_final.odb,$(CHECK_LEFS) $(CURDIR)/$(PARTITION_VIEWS)/sgw_partition.lef,$@) \
	  > $(@D)/extraction.log 2>&1 || { tail -20 $(@D)/extraction.log; exit 1; }
	@test -s $@ || { tail -20 $(basename $@).log; echo "no extraction in $@"; exit 1; }

$(TOP_VIEWS)/sgw.lef: build/sgw/views.sha
	@mkdir -p $(@D)
	@echo "LEF abstract of sgw, log in $(@D)/lef.log"
	@VIEW_SDC=$(TOP_SDC) VIEW_LIBS='$(VIEW_LIBS_slow) $(PARTITION_VIEWS)/sgw_partition_slow.lib' VIEW_LEF=$@ \
	  $(TOP_VIEW_CMD) > $(@D)/lef.log 2>&1 \
	  || { tail -20 $(@D)/lef.log; exit 1; }

# $(1) mode, $(2) corner
define top_view_lib
$(TOP_VIEWS)/$(call top_view_name,$(1),$(2)).lib: build/sgw/views.sha $(TOP_VIEW_SPEF) $(filter $(MENDED_LIBERTY)/%,\
  $(call top_view_cell_libs,$(1),$(2)))
	@mkdir -p $$(@D)
	@echo "$(1) timing view of sgw at $(2), log in $$(@D)/$(1)_$(2).log"
	@VIEW_SDC=constraints/sgw_$(1).sdc VIEW_SPEF=$(TOP_VIEW_SPEF) VIEW_NAME=$(call top_view_name,$(1),$(2)) VIEW_LIB=$$@ \
	  VIEW_LIBS='$(call top_view_cell_libs,$(1),$(2)) $(PARTITION_VIEWS)/sgw_partition_$(2).lib' $(TOP_VIEW_CMD) \
	  > $$(@D)/$(1)_$(2).log 2>&1 || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view_lib,$(mode),$(corner)))))

.PHONY: views-top
views-top: $(TOP_VIEW_FILES)
	@grep -H 'SIZE' $(TOP_VIEWS)/sgw.lef

# hand-off views for cluster integration: GDS, LEF, Liberty, netlists, parasitics and constraints of both levels,
# taken from the routed databases (run final-partition, views-partition and final-top first), and the IR results
# kept in runs/ir, which must be of the same layouts. Each level's parasitics are those that its views were written
# from. ASAP7 has one set of extraction rules, so each corner's SPEF is the same extraction under the corner's name.
HANDOFF := build/handoff
HANDOFF_MODES := func shift capture
HANDOFF_FILES := $(BACKEND_FINAL)/final.gds $(PARTITION_VIEW_FILES) $(PARTITION_RESULTS)/6_final.v \
  $(VIEW_SPEF_route) $(TOP_FINAL)/final.gds $(TOP_FINAL_RESULTS)/6_final.v $(TOP_VIEW_SPEF) \
  $(HANDOFF_MODES:%=constraints/sgw_partition_%.sdc) $(HANDOFF_MODES:%=constraints/sgw_%.sdc)

# each mode's constraints in one file, with the project's own files that it sources written in
handoff_sdc = python3 scripts/sdc_inline.py constraints/$(1)_$(2).sdc > $(HANDOFF)/$(1)/$(1)_$(2).sdc

.PHONY: handoff
handoff: $(TOP_VIEW_FILES)
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "handoff: FAIL, no $$file"; exit 1; }; done
	@$(MAKE) --no-print-directory ir-results-current
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sgw_partition $(HANDOFF)/sgw
	cp $(BACKEND_FINAL)/final.gds $(HANDOFF)/sgw_partition/sgw_partition.gds
	cp $(PARTITION_VIEW_FILES) $(HANDOFF)/sgw_partition/
	cp $(PARTITION_RESULTS)/6_final.v $(HANDOFF)/sgw_partition/sgw_partition.v
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEW_SPEF_route) $(HANDOFF)/sgw_partition/sgw_partition_$(corner).spef;)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,sgw_partition,$(mode));)
	cp $(TOP_FINAL)/final.gds $(HANDOFF)/sgw/sgw.gds
	cp $(TOP_VIEW_FILES) $(HANDOFF)/sgw/
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF)/sgw/sgw.v
	$(foreach corner,$(VIEW_CORNERS),cp $(TOP_VIEW_SPEF) $(HANDOFF)/sgw/sgw_$(corner).spef;)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,sgw,$(mode));)
	@if [ -s build/ir_scaled/ir_results.tsv ]; then cp build/ir_scaled/ir_results.tsv $(HANDOFF)/ir_results.tsv; \
	  else echo "handoff: no IR results yet, run make ir-scaled"; fi
	mkdir -p $(HANDOFF)/ir
	cp $(IR_RUN_DIR)/ir_worst_nodes.rst $(IR_MAPS:%=$(IR_RUN_DIR)/%) $(HANDOFF)/ir/
	@ls $(HANDOFF)/sgw_partition $(HANDOFF)/sgw $(HANDOFF)/ir
