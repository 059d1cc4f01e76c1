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

# ECO on the routed top, one session a step: scan clock legs matched, then hold repaired in capture and in shift,
# then the functional mode's setup and hold, and a second round of the three in which the nets of the functional
# paths with little setup slack take no hold buffer. Its database is the routed design of a flow variant of its own.
# The router's extraction gives the long scan clock legs more capacitance than sign-off's, so in sign-off the
# partitions' clock pins arrive 6 to 13 ps earlier against the top's registers than the ECO sees (run r16). In the
# test modes the registers that take partition outputs get this much more hold uncertainty in the ECO (ps).
ECO_LOGS := $(TOP_WORK)/logs/asap7/sgw/eco
ECO_HOLD_MARGIN := 3
ECO_PARTITION_HOLD_EXTRA := 15
ECO_SESSION = ECO_MODE=$(1) ECO_ROUND=$(4) ECO_SDC=constraints/sgw_$(if $(filter legs,$(1)),capture,$(1)).sdc \
  ECO_IN=$(2) ECO_OUT=$(3) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PARTITION_HOLD_EXTRA=$(ECO_PARTITION_HOLD_EXTRA) \
  $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/sgw/eco.tcl RUN_LOG_NAME_STEM=eco_$(1)_$(4) > /dev/null

build/sgw/eco.sha: FORCE
	$(call stamp,$@,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc flow/sgw/eco.tcl $(TOP_CONSTRAINTS) \
	  $(wildcard tools/hooks/eco_*.tcl) flow/sgw/config.mk,$(ECO_HOLD_MARGIN) $(ECO_PARTITION_HOLD_EXTRA))

$(TOP_FINAL_RESULTS)/5_route.odb: build/sgw/eco.sha
	rm -rf $(TOP_FINAL_RESULTS) $(ECO_LOGS) $(TOP_WORK)/reports/asap7/sgw/eco $(TOP_WORK)/objects/asap7/sgw/eco
	mkdir -p $(TOP_FINAL_RESULTS)
	$(call ECO_SESSION,legs,$(TOP_RESULTS)/5_route.odb,$(TOP_FINAL_RESULTS)/eco_legs.odb,1)
	$(call ECO_SESSION,capture,$(TOP_FINAL_RESULTS)/eco_legs.odb,$(TOP_FINAL_RESULTS)/eco_capture_1.odb,1)
	$(call ECO_SESSION,shift,$(TOP_FINAL_RESULTS)/eco_capture_1.odb,$(TOP_FINAL_RESULTS)/eco_shift_1.odb,1)
	$(call ECO_SESSION,func,$(TOP_FINAL_RESULTS)/eco_shift_1.odb,$(TOP_FINAL_RESULTS)/eco_func_1.odb,1)
	$(call ECO_SESSION,capture,$(TOP_FINAL_RESULTS)/eco_func_1.odb,$(TOP_FINAL_RESULTS)/eco_capture_2.odb,2)
	$(call ECO_SESSION,shift,$(TOP_FINAL_RESULTS)/eco_capture_2.odb,$(TOP_FINAL_RESULTS)/eco_shift_2.odb,2)
	$(call ECO_SESSION,func,$(TOP_FINAL_RESULTS)/eco_shift_2.odb,$(TOP_FINAL_RESULTS)/eco_func_2.odb,2)
	@grep -h -E '^eco' $(foreach step,legs_1 capture_1 shift_1 func_1 capture_2 shift_2 func_2,$(ECO_LOGS)/eco_$(step).log)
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

# hand-off views for cluster integration: GDS, LEF, Liberty, netlists, parasitics and constraints of both levels,
# taken from the routed databases (run final-partition, views-partition and final-top first)
HANDOFF := build/handoff
HANDOFF_FILES := $(BACKEND_FINAL)/final.gds $(PARTITION_VIEW_FILES) $(PARTITION_RESULTS)/6_final.v \
  $(PARTITION_RESULTS)/6_final.spef $(TOP_FINAL)/final.gds $(TOP_FINAL_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.spef

.PHONY: handoff
handoff:
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "handoff: FAIL, no $$file"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sgw_partition $(HANDOFF)/sgw
	cp $(BACKEND_FINAL)/final.gds $(HANDOFF)/sgw_partition/sgw_partition.gds
	cp $(PARTITION_VIEW_FILES) $(HANDOFF)/sgw_partition/
	cp $(PARTITION_RESULTS)/6_final.v $(HANDOFF)/sgw_partition/sgw_partition.v
	cp $(PARTITION_RESULTS)/6_final.spef $(HANDOFF)/sgw_partition/sgw_partition.spef
	cp $(PARTITION_CONSTRAINTS) $(HANDOFF)/sgw_partition/
	cp $(TOP_FINAL)/final.gds $(HANDOFF)/sgw/sgw.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF)/sgw/sgw.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(HANDOFF)/sgw/sgw.spef
	cp $(TOP_CONSTRAINTS) $(HANDOFF)/sgw/
	@if [ -s build/ir_scaled/ir_results.tsv ]; then cp build/ir_scaled/ir_results.tsv $(HANDOFF)/ir_results.tsv; \
	  else echo "handoff: no IR results yet, run make ir-scaled"; fi
	@ls $(HANDOFF)/sgw_partition $(HANDOFF)/sgw
