.PHONY: cts-partition route-partition final-partition

# partition from placement to GDS through the stock flow, each stage's figures taken from its log
BACKEND_RESULTS := build/sgw_partition/results/asap7/sgw_partition/base
BACKEND_LOGS := build/sgw_partition/logs/asap7/sgw_partition/base
BACKEND_FINAL := build/sgw_partition/final
stage_figures = @grep -h -E '^($(1)):' $(2) || { echo "no figures in $(2)"; exit 1; }

# clock tree
cts-partition: $(BACKEND_RESULTS)/1_2_yosys.v
	$(PARTITION_FLOW) $(BACKEND_RESULTS)/4_cts.odb $(BACKEND_RESULTS)/4_cts.sdc
	$(call stage_figures,clock tree,$(BACKEND_LOGS)/4_1_cts.log)

# global route, which stops the run on overflow or far missed setup, then detailed route and fill
route-partition: cts-partition
	$(PARTITION_FLOW) $(BACKEND_RESULTS)/5_route.odb $(BACKEND_RESULTS)/5_route.sdc
	$(call stage_figures,global route,$(BACKEND_LOGS)/5_1_grt.log)
	@grep -h -E 'Number of violations|DRT-0199' $(BACKEND_LOGS)/5_2_route.log | tail -1

# final report and GDS, then the files that sign-off reads
final-partition: route-partition
	$(PARTITION_FLOW) $(BACKEND_RESULTS)/6_final.def $(BACKEND_RESULTS)/6_final.gds
	$(call stage_figures,final,$(BACKEND_LOGS)/6_report.log)
	mkdir -p $(BACKEND_FINAL)
	cp $(BACKEND_RESULTS)/6_final.def $(BACKEND_FINAL)/final.def
	cp $(BACKEND_RESULTS)/6_final.gds $(BACKEND_FINAL)/final.gds
	cp build/sgw_partition/synth/sgw_partition.v build/sgw_partition/synth/synth.v
