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

# final report and GDS with the partition merged, then the files that sign-off reads
final-top: route-top
	$(TOP_FLOW) $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds
	$(call top_figures,final,$(TOP_LOGS)/6_report.log)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/final.gds
	cp build/sgw/synth/sgw.v build/sgw/synth/synth.v
