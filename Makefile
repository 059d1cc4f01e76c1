SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

include tools/tools.mk

# slow corner libraries, RVT first since the first library sets the units, the macro last
VTS := RVT LVT SLVT
ss_libs_of = $(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
  OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib)
SS_LIBS := $(foreach vt,$(VTS),$(call ss_libs_of,$(vt))) $(MACRO_LIB)

# flops without a scan twin of the same output polarity stay out of the netlist
NO_SCAN_TWIN := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(NO_SCAN_TWIN)
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* $(NO_SCAN_TWIN)

RTL_FILES ?= rtl/sgw_pkg.sv $(filter-out rtl/sgw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the partition is built from its own sources alone, so that a change in the top's leaves it as it is
PARTITION_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sgw_partition.json"))["files"]))')
PARTITION_SDC ?= $(wildcard constraints/sgw_partition_func.sdc)
TOP_SDC ?= $(wildcard constraints/sgw_func.sdc)
PARTITION_CONSTRAINTS = $(PARTITION_SDC) $(filter-out $(PARTITION_SDC),$(wildcard constraints/sgw_partition*.sdc))
TOP_CONSTRAINTS = $(TOP_SDC) $(filter-out $(TOP_SDC) constraints/sgw_partition%,$(wildcard constraints/sgw*.sdc))
SCAN_OUTPUTS := scan_out

# content stamps: the file changes only when the hash of the inputs does
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "new inputs: $(1)"; fi
endef

define require
	@test -n "$(strip $(1))" || { echo "error: $(2)"; exit 1; }
endef

.PHONY: FORCE
FORCE:

.PHONY: all synth-partition synth-top equiv-partition floorplan-partition place-partition check-floorplan \
  check-floorplan-bad

all: place-partition

# synthesis
build/sgw_partition/inputs.sha: FORCE
	$(call require,$(PARTITION_SDC),no partition constraints (PARTITION_SDC))
	$(call stamp,$@,$(PARTITION_RTL_FILES) designs/sgw_partition.json $(PARTITION_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(SS_LIBS) $(SYNTH_DONT_USE))

build/sgw_partition/synth/sgw_partition.v: build/sgw_partition/inputs.sha
	rm -rf $(@D)
	@echo "synthesis of sgw_partition, log in build/sgw_partition/synth.log"
	@$(call SYNTH_ENV,sgw_partition,$(@D),$(PARTITION_SDC),$(PARTITION_RTL_FILES),) $(SYNTH_CMD) > build/sgw_partition/synth.log 2>&1 \
	  || { tail -20 build/sgw_partition/synth.log; exit 1; }

synth-partition: build/sgw_partition/synth/sgw_partition.v
	@python3 tools/cell_summary.py $(<D)/cells.rpt

build/sgw/inputs.sha: FORCE
	$(call require,$(TOP_SDC),no top constraints (TOP_SDC))
	$(call stamp,$@,$(RTL_FILES) $(TOP_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(SS_LIBS) $(SYNTH_DONT_USE))

build/sgw/synth/sgw.v: build/sgw/inputs.sha
	rm -rf $(@D)
	@echo "synthesis of sgw, log in build/sgw/synth.log"
	@$(call SYNTH_ENV,sgw,$(@D),$(TOP_SDC),$(RTL_FILES),sgw_partition) $(SYNTH_CMD) > build/sgw/synth.log 2>&1 \
	  || { tail -20 build/sgw/synth.log; exit 1; }

synth-top: build/sgw/synth/sgw.v
	@python3 tools/cell_summary.py $(<D)/cells.rpt

# equivalence of the synthesized partition
build/sgw_partition/equiv/in/ref.v: build/sgw_partition/inputs.sha
	rm -rf build/sgw_partition/equiv
	mkdir -p $(@D)
	@echo "equivalence reference of sgw_partition, log in build/sgw_partition/equiv/ref.log"
	@$(call REF_CMD,sgw_partition,$@,,$(SCAN_OUTPUTS),$(PARTITION_RTL_FILES)) > build/sgw_partition/equiv/ref.log 2>&1 \
	  || { tail -20 build/sgw_partition/equiv/ref.log; exit 1; }

equiv-partition: build/sgw_partition/synth/sgw_partition.v build/sgw_partition/equiv/in/ref.v
	python3 tools/remove_ports.py $< build/sgw_partition/equiv/in/net.v sgw_partition $(SCAN_OUTPUTS)
	rm -rf build/sgw_partition/equiv/in/stages
	cp -r build/sgw_partition/synth/stages build/sgw_partition/equiv/in/stages
	@echo "equivalence of sgw_partition, log in build/sgw_partition/equiv/equiv.log"
	@cd $$(realpath build/sgw_partition/equiv) && \
	  SS_LIBS="$(SS_LIBS)" THREADS=$(THREADS) bash $(CURDIR)/$(EQUIV_JOB) sgw_partition clk scan_en > job.yaml && \
	  $(EQUIV_CMD) job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	@tail -5 build/sgw_partition/equiv/equiv.log

# partition layout through the stock flow, from the synthesized netlist
PARTITION_WORK := build/sgw_partition
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/sgw_partition/base
PARTITION_HOOKS := $(filter-out flow/sgw_partition/views.tcl,$(wildcard flow/sgw_partition/*.tcl flow/*.tcl))
PARTITION_FLOW = $(ORFS_CMD) DESIGN_CONFIG=$(CURDIR)/flow/sgw_partition/config.mk \
  WORK_HOME=$(PARTITION_WORK) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(PARTITION_RESULTS)/1_2_yosys.v -o $(PARTITION_RESULTS)/1_2_yosys.sdc

build/sgw_partition/layout.sha: build/sgw_partition/synth/sgw_partition.v FORCE
	$(call stamp,$@,$< $(PARTITION_CONSTRAINTS) flow/sgw_partition/config.mk $(PARTITION_HOOKS),$(LAYOUT_DONT_USE))

$(PARTITION_RESULTS)/1_2_yosys.v: build/sgw_partition/layout.sha
	rm -rf $(PARTITION_WORK)/results $(PARTITION_WORK)/logs $(PARTITION_WORK)/reports $(PARTITION_WORK)/objects
	mkdir -p $(@D)
	cp build/sgw_partition/synth/sgw_partition.v $@
	cp $(PARTITION_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc

floorplan-partition: $(PARTITION_RESULTS)/1_2_yosys.v
	$(PARTITION_FLOW) $(PARTITION_RESULTS)/2_floorplan.odb

place-partition: $(PARTITION_RESULTS)/1_2_yosys.v
	$(PARTITION_FLOW) $(PARTITION_RESULTS)/3_place.odb $(PARTITION_RESULTS)/3_place.sdc
	mkdir -p build/sgw_partition/place
	PLACE_DB=$(PARTITION_RESULTS)/3_place.odb PLACE_SDC=$(PARTITION_RESULTS)/3_place.sdc \
	  PLACE_OUT=build/sgw_partition/place DESIGN=sgw_partition LIBS='$(SS_LIBS)' \
	  $(ROUTER_CMD) flow/report_place.tcl 2>&1 | tee build/sgw_partition/place/report.log

# floorplan and scan rules on the placed partition
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF)
CHECK_FLOORPLAN = CHECK_LEFS='$(CHECK_LEFS)' CHECK_DEF=$(1) CHECK_CONFIG=$(2) \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place-partition
	$(call CHECK_FLOORPLAN,build/sgw_partition/place/sgw_partition.place.def,flow/sgw_partition/config.mk)

# the check must fail on a floorplan that breaks its rules, and name the faults
check-floorplan-bad:
	@mkdir -p build
	@status=0; \
	  $(call CHECK_FLOORPLAN,tests/cases/floorplan_bad.def,flow/sgw_partition/config.mk) > build/check_floorplan_bad.log 2>&1 \
	  || status=$$?; \
	  test $$status -eq 1 || { echo "check-floorplan-bad: exit $$status, expected 1"; exit 1; }; \
	  for rule in routing_layers macro_sides macro_orientation keepouts pins_north_west scan_chains; do \
	    grep -q "^FAIL $$rule" build/check_floorplan_bad.log || { echo "check-floorplan-bad: $$rule not reported"; exit 1; }; \
	  done
	@echo "check-floorplan-bad: the bad floorplan fails as expected"

.PHONY: views-partition picture-partition floorplan-top place-top check-floorplan-top check-floorplan-top-bad

# partition views for the top: LEF abstract and Liberty at each corner, every corner in a session of its own

corner_libs_of = $(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib)
VIEW_LIBS_slow := $(SS_LIBS)
VIEW_LIBS_typical := $(foreach vt,$(VTS),$(call corner_libs_of,$(vt),TT)) $(MACRO_LIB)
VIEW_LIBS_fast := $(foreach vt,$(VTS),$(call corner_libs_of,$(vt),FF)) $(MACRO_LIB)
VIEW_CORNERS := slow typical fast

# the kit's clock gates disable the arc that passes the rising edge once SE is held high (scan_mode in shift and
# capture), so every gated register would lose its clock. Timing in those modes reads copies without that arc's
# condition.
MENDED_LIBERTY := build/liberty
mended_libs = $(foreach library,$(1),$(if $(findstring _SEQ_,$(library)),$(MENDED_LIBERTY)/$(notdir $(library)),$(library)))
$(foreach corner,$(VIEW_CORNERS),$(eval MENDED_LIBS_$(corner) := $$(call mended_libs,$$(VIEW_LIBS_$(corner)))))
MENDED_FILES := $(sort $(filter $(MENDED_LIBERTY)/%,$(foreach corner,$(VIEW_CORNERS),$(MENDED_LIBS_$(corner)))))

$(MENDED_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@perl -0777 -pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	@! cmp -s $< $@ || { rm $@; echo "error: no clock gate arc to mend in $<"; exit 1; }
PARTITION_VIEWS := build/sgw_partition/views
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/sgw_partition.lef $(VIEW_CORNERS:%=$(PARTITION_VIEWS)/sgw_partition_%.lib)
VIEW_CMD = FLOW_HOME=$(FLOW_HOME) VIEW_SDC=$(PARTITION_SDC) $(ROUTER_CMD) flow/sgw_partition/views.tcl

# views of the routed partition with its extracted wires (route), or of the placed one with a trial tree (tree)
VIEW_SOURCE ?= route
VIEW_INPUTS_route := $(PARTITION_RESULTS)/6_final.odb
VIEW_INPUTS_tree := $(PARTITION_RESULTS)/3_place.odb
VIEW_DB_route := $(PARTITION_RESULTS)/6_final.odb
VIEW_DB_tree := $(PARTITION_RESULTS)/3_place.odb
VIEW_LIB_DB_route := $(PARTITION_RESULTS)/6_final.odb
VIEW_LIB_DB_tree := $(PARTITION_VIEWS)/sgw_partition_tree.odb
VIEW_SPEF_route := $(PARTITION_VIEWS)/sgw_partition.spef
VIEW_SPEF_tree :=

# The views are written from sign-off's extractor, not the router's. The router's reads the partition's clock tree
# about 2% heavier, and a view written from it put the scan outputs 5 ps late at SS, which the top then read as
# hold margin that flat timing does not have (run r22).
VIEW_EXTRACTION = FLOW_HOME=$(FLOW_HOME) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_LEFS='$(2)' \
  EXTRACT_DB=$(1) EXTRACT_OUT=$(3) $(ROUTER_CMD) flow/sgw/extraction.tcl
VIEW_EXTRACTION_FILES := flow/sgw/extraction.tcl flow/sgw/extract.tcl

# the routed databases come from final-partition, which is not run from here
VIEW_PREREQUISITES_route := $(VIEW_INPUTS_route)
VIEW_PREREQUISITES_tree := place-partition

build/sgw_partition/views.sha: $(VIEW_PREREQUISITES_$(VIEW_SOURCE)) FORCE
	$(call require,$(VIEW_DB_$(VIEW_SOURCE)),VIEW_SOURCE must be route or tree)
	$(call stamp,$@,$(VIEW_INPUTS_$(VIEW_SOURCE)) flow/sgw_partition/views.tcl $(VIEW_EXTRACTION_FILES) \
	  $(PARTITION_CONSTRAINTS),$(VIEW_CORNERS) $(VIEW_SOURCE))

$(PARTITION_VIEWS)/sgw_partition.spef: build/sgw_partition/views.sha
	@mkdir -p $(@D)
	@echo "extraction of sgw_partition for its views, log in $(@D)/extraction.log"
	@$(call VIEW_EXTRACTION,$(PARTITION_RESULTS)/6_final.odb,$(CHECK_LEFS),$@) > $(@D)/extraction.log 2>&1 \
	  || { tail -20 $(@D)/extraction.log; exit 1; }
	@test -s $@ || { tail -20 $(basename $@).log; echo "no extraction in $@"; exit 1; }

$(PARTITION_VIEWS)/sgw_partition.lef: build/sgw_partition/views.sha
	@mkdir -p $(@D)
	@echo "LEF abstract of sgw_partition, log in $(@D)/lef.log"
	@VIEW_DB=$(VIEW_DB_$(VIEW_SOURCE)) VIEW_LIBS='$(VIEW_LIBS_slow)' VIEW_LEF=$@ $(VIEW_CMD) > $(@D)/lef.log 2>&1 \
	  || { tail -20 $(@D)/lef.log; exit 1; }

$(PARTITION_VIEWS)/sgw_partition_tree.odb: build/sgw_partition/views.sha
	@mkdir -p $(@D)
	@echo "trial clock tree of sgw_partition, log in $(@D)/tree.log"
	@VIEW_DB=$(PARTITION_RESULTS)/3_place.odb VIEW_LIBS='$(VIEW_LIBS_slow)' VIEW_TREE=$@ $(VIEW_CMD) > $(@D)/tree.log 2>&1 \
	  || { tail -20 $(@D)/tree.log; exit 1; }

$(PARTITION_VIEWS)/sgw_partition_%.lib: $(if $(filter tree,$(VIEW_SOURCE)),$(PARTITION_VIEWS)/sgw_partition_tree.odb,build/sgw_partition/views.sha $(VIEW_SPEF_route))
	@mkdir -p $(@D)
	@echo "$* timing view of sgw_partition from the $(VIEW_SOURCE) database, log in $(@D)/$*.log"
	@VIEW_DB=$(VIEW_LIB_DB_$(VIEW_SOURCE)) VIEW_SPEF=$(VIEW_SPEF_$(VIEW_SOURCE)) VIEW_CORNER=$* \
	  VIEW_LIBS='$(VIEW_LIBS_$*)' VIEW_LIB=$@ $(VIEW_CMD) > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

views-partition: $(PARTITION_VIEW_FILES)
	@grep -H 'SIZE' $(PARTITION_VIEWS)/sgw_partition.lef

# pictures are drawn by OpenROAD from the DEF, since the router writes a database that it cannot read
PICTURE_LEFS := $(CHECK_LEFS)
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS) $(2)' PICTURE_DEF=$(1) PICTURE_FILE=$(3) \
  openroad -no_init -no_splash -exit flow/sgw/picture.tcl

picture-partition: place-partition
	$(call PICTURE,build/sgw_partition/place/sgw_partition.place.def,,build/sgw_partition/place/sgw_partition_place.png) \
	  > build/sgw_partition/place/picture.log 2>&1 || { tail -20 build/sgw_partition/place/picture.log; exit 1; }

# both routed levels as sign-off reads them, the partitions in the top by their LEF abstract, and copies of 1,200
# pixels in 64 colours in build/pictures, as runs/ keeps them. The layouts come from final-partition and final-top,
# which are not run from here, since each run merges a new GDS.
.PHONY: pictures-final
pictures-final:
	@test -s $(BACKEND_FINAL)/final.def -a -s $(TOP_FINAL)/final.def \
	  || { echo "pictures-final: FAIL, no routed layouts, run make final-partition final-top"; exit 1; }
	$(call PICTURE,$(BACKEND_FINAL)/final.def,,$(BACKEND_FINAL)/sgw_partition_final.png) \
	  > $(BACKEND_FINAL)/picture.log 2>&1 || { tail -20 $(BACKEND_FINAL)/picture.log; exit 1; }
	$(call PICTURE,$(TOP_FINAL)/final.def,$(PARTITION_VIEWS)/sgw_partition.lef,$(TOP_FINAL)/sgw_final.png) \
	  > $(TOP_FINAL)/picture.log 2>&1 || { tail -20 $(TOP_FINAL)/picture.log; exit 1; }
	mkdir -p build/pictures
	convert $(BACKEND_FINAL)/sgw_partition_final.png -resize 1200x -strip -colors 64 build/pictures/sgw_partition_final.png
	convert $(TOP_FINAL)/sgw_final.png -resize 1200x -strip -colors 64 build/pictures/sgw_final.png

# top layout through the stock flow, the partitions by their views
TOP_WORK := build/sgw
TOP_RESULTS := $(TOP_WORK)/results/asap7/sgw/base
# the routed top after the ECO stage, which sign-off and the own checks read
TOP_FINAL_RESULTS := $(TOP_WORK)/results/asap7/sgw/eco
TOP_HOOKS := $(filter-out flow/sgw/picture.tcl flow/sgw/report_place.tcl flow/sgw/eco.tcl flow/sgw/extract.tcl flow/sgw/extraction.tcl flow/sgw/views.tcl,$(wildcard flow/sgw/*.tcl flow/*.tcl))
TOP_FLOW = $(ORFS_CMD) DESIGN_CONFIG=$(CURDIR)/flow/sgw/config.mk \
  WORK_HOME=$(TOP_WORK) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' PARTITION_VIEWS=$(CURDIR)/$(PARTITION_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

build/sgw/layout.sha: build/sgw/synth/sgw.v $(PARTITION_VIEW_FILES) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEW_FILES) $(TOP_CONSTRAINTS) flow/sgw/config.mk $(TOP_HOOKS),$(LAYOUT_DONT_USE))

$(TOP_RESULTS)/1_2_yosys.v: build/sgw/layout.sha
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(@D)
	cp build/sgw/synth/sgw.v $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_WORK)/reports/asap7/sgw/base/power_sources.toml build/sgw/power_sources.toml

place-top: floorplan-top
	$(TOP_FLOW) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc
	mkdir -p build/sgw/place
	PLACE_DB=$(TOP_RESULTS)/3_place.odb PLACE_SDC=$(TOP_RESULTS)/3_place.sdc PLACE_OUT=build/sgw/place \
	  FLOW_HOME=$(FLOW_HOME) LIBS='$(SS_LIBS) $(PARTITION_VIEWS)/sgw_partition_slow.lib' \
	  $(ROUTER_CMD) flow/sgw/report_place.tcl 2>&1 | tee build/sgw/place/report.log
	$(call PICTURE,build/sgw/place/sgw.place.def,$(PARTITION_VIEWS)/sgw_partition.lef,build/sgw/place/sgw_place.png) \
	  > build/sgw/place/picture.log 2>&1 || { tail -20 build/sgw/place/picture.log; exit 1; }

# floorplan and scan rules on the placed top
CHECK_TOP_FLOORPLAN = CHECK_MODE=top CHECK_LEFS='$(CHECK_LEFS) $(PARTITION_VIEWS)/sgw_partition.lef' CHECK_DEF=$(1) \
  CHECK_CONFIG=flow/sgw/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top: place-top
	$(call CHECK_TOP_FLOORPLAN,build/sgw/place/sgw.place.def)

# the same check must fail on the placed top with one partition flipped and another moved off its column
check-floorplan-top-bad: place-top
	sed -E -e 's/^( *- u_partition5 sgw_partition .*\) )FS ;/\1N ;/' \
	  -e 's/^( *- u_partition2 sgw_partition \+ FIXED \( )[0-9]+/\1312004/' \
	  build/sgw/place/sgw.place.def > build/sgw/check_floorplan_bad.def
	@status=0; \
	  $(call CHECK_TOP_FLOORPLAN,build/sgw/check_floorplan_bad.def) > build/sgw/check_floorplan_bad.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "check-floorplan-top-bad: exit $$status, expected 1"; exit 1; }; \
	  for rule in partition_rows partition_tracks pins_eu; do \
	    grep -q "^FAIL $$rule" build/sgw/check_floorplan_bad.log || { echo "check-floorplan-top-bad: $$rule not reported"; exit 1; }; \
	  done
	@echo "check-floorplan-top-bad: the bad floorplan fails as expected"

# equivalence, early sign-off, function checks and continuous integration
include checks.mk

# reset from X, scan shift and capture through every chain, throughput at the ends of the ENTRIES range
include scripts/checks_own.mk
include scripts/scan_capture.mk
include scripts/mbist_netlist.mk
# idle power against full load, hold buffer and SLVT shares
include scripts/power_area.mk
# static IR drop at 1.25 times the worse of the functional and shift loads
include scripts/ir_scaled.mk
# the top's M4.W.3 with the SRAM pins inside the partitions drawn in
include scripts/drc_sram_pins.mk

# clock tree, routing and finishing of both levels
-include flow/backend.mk
-include flow/backend_top.mk
# flat timing and flat clock skew and insertion across the hierarchy
include scripts/flat.mk
# abstracts of both levels against their layouts and against flat timing
include scripts/abstract.mk
# chain and pin order tables of the integration notes
include scripts/integration_tables.mk
