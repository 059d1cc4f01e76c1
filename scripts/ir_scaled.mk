.PHONY: ir-scaled ir-scaled-bad ir-scaled-partition ir-scaled-top ir-results ir-results-current \
  ir-results-current-bad

# static drop at 1.25 times the worse of the functional and shift loads, each level on its own
IR_DIR := build/ir_scaled
IR_THREADS := 3
IR_SCALE := 1.25
IR_PARTITION_LIMIT := 0.75
IR_TOP_LIMIT := 2.25
IR_TOTAL_LIMIT := 3.0
IR_SRAM_MW := 1.5

# A scan flop's output changes in a shift cycle when the next bit differs from the one it holds, which is half the
# cycles for random fill.
IR_SHIFT_TOGGLE := 0.5
IR_FEED_SIZE := 1.6

# at the top, each partition's supply pins in pieces of half the M7 pitch, each drawing its share of the power
IR_PIECE_UM := 5.4

IR_PARTITION_DEF := build/sgw_partition/final/final.def
IR_TOP_DEF := build/sgw/final/final.def
IR_PARTITION_LEF = $(PARTITION_VIEWS)/sgw_partition.lef
IR_LEFS = $(CHECK_LEFS)
IR_TOP_LEFS = $(CHECK_LEFS) $(IR_PARTITION_LEF)
IR_LIBS_tt = $(VIEW_LIBS_typical)
IR_LIBS_ss = $(SS_LIBS)
IR_VIEW_tt = $(PARTITION_VIEWS)/sgw_partition_typical.lib
IR_VIEW_ss = $(PARTITION_VIEWS)/sgw_partition_slow.lib
IR_TABLES := func_tt shift_tt func_ss shift_ss

# The platform gives M8 and M9 no resistance. They take 0.01 kOhm/um at minimum width, as sign-off does.
IR_UPPER_RC := M8 1.0e-02 M9 1.0e-02

IR_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
IR_GRID = IR_LEFS='$(1)' IR_DEF=$(2) IR_PLATFORM_RC=$(PLATFORM_DIR)/setRC.tcl IR_UPPER_RC='$(IR_UPPER_RC)' \
  IR_SOURCES=$(3) IR_SOURCE_SIZE=$(IR_FEED_SIZE) IR_TABLES='$(4)' IR_RESULTS=$(5) IR_BLOCKS='$(6)' \
  IR_PIECE_UM=$(IR_PIECE_UM) $(IR_OPENROAD) scripts/ir_scaled.tcl
IR_TABLE_MW = awk -F'\t' 'NR > 2 { total += $$3 } END { printf "%.6f", total * 1e3 }'
IR_REPORT = python3 scripts/ir_report.py --scale $(IR_SCALE) --name $(1) --out $(2)

# Workload activity from the sign-off command's power check, which also extracts the parasitics. It reads the
# layout where the flow writes it, so the copy taken for this check must still match it afterwards.
define IR_WORKLOAD
	@mkdir -p $(IR_DIR)
	@rm -rf $(IR_DIR)/$(3)
	@echo "workload power of $(4) by the sign-off command, log in $(IR_DIR)/$(3).log"
	@status=0; setsid signoff run signoff/$(4).toml --only power -j $(IR_THREADS) --out $(IR_DIR)/$(3) \
	  > $(IR_DIR)/$(3).log 2>&1 < /dev/null || status=$$?; \
	  tail -3 $(IR_DIR)/$(3).log; \
	  test $$status -eq 0 -a -s $(IR_DIR)/$(3)/activity/activity.tcl -a -n "$$(ls $(IR_DIR)/$(3)/parasitics/*.spef 2>/dev/null)" \
	    || { echo "$(1): FAIL, the workload's power did not run"; exit 1; }
	@cmp -s $(2) $(5) || { echo "$(1): FAIL, $(5) changed during the workload's power run"; rm -rf $(IR_DIR)/$(3); exit 1; }
endef

# One power table for each load and corner, of instance, master and watts. The parasitics are the sign-off
# command's extraction at the typical corner, which SS takes too.
define IR_POWER
	@mkdir -p $(@D)
	@load=$$(basename $@ .tsv | cut -d_ -f2); \
	  IR_LEFS='$(1)' IR_LIBS="$(2)" IR_DEF=$(strip $(3)) IR_SPEF=$$(ls $(strip $(4))/parasitics/*.spef | head -1) \
	  IR_SDC=$$(test $$load = func && echo $(5) || echo $(6)) IR_LOAD=$$load \
	  IR_ACTIVITY=$(strip $(4))/activity/activity.tcl IR_SHIFT_CLOCKS='$(strip $(7))' IR_SHIFT_TOGGLE=$(IR_SHIFT_TOGGLE) \
	  IR_FIXED_MW="fakeregfile_64x64 $(IR_SRAM_MW) $(8)" IR_OUT=$@.new \
	  $(IR_OPENROAD) scripts/ir_power.tcl > $(@:.tsv=.log) 2>&1 || { grep -v STA-1212 $(@:.tsv=.log) | tail -20; exit 1; }
	@mv $@.new $@
	@grep '^power:' $(@:.tsv=.log) | sed 's|^power:|$(notdir $(@D)) $(subst power_,,$(basename $(@F))):|'
endef

# partition, fed over its M6 straps
IR_PART := $(IR_DIR)/partition

$(IR_PART)/final.def: $(IR_PARTITION_DEF)
	@mkdir -p $(@D)
	@cp -p $< $@

$(IR_DIR)/power_partition/activity/activity.tcl: $(IR_PART)/final.def
	$(call IR_WORKLOAD,ir-scaled,$<,power_partition,sgw_partition,$(IR_PARTITION_DEF))

$(IR_PART)/power_%.tsv: $(IR_DIR)/power_partition/activity/activity.tcl scripts/ir_power.tcl
	$(call IR_POWER,$(IR_LEFS),$(IR_LIBS_$(lastword $(subst _, ,$*))),$(IR_PART)/final.def,$(IR_DIR)/power_partition,\
	  constraints/sgw_partition_func.sdc,constraints/sgw_partition_shift.sdc,scan_clk,)

$(IR_PART)/ir_%.tsv: $(IR_PART)/power_%.tsv scripts/ir_scaled.tcl
	@$(call IR_GRID,$(IR_LEFS),$(IR_PART)/final.def,pins,$<,$@.new) > $(@:.tsv=.log) 2>&1 \
	  || { grep -v STA-1212 $(@:.tsv=.log) | tail -20; exit 1; }
	@mv $@.new $@
	@grep '^drop ' $(@:.tsv=.log) | sed 's|^|partition |'

$(IR_PART)/results.tsv: $(IR_TABLES:%=$(IR_PART)/ir_%.tsv)
	@awk 'FNR > 1 || NR == 1' $^ > $@

# top, fed at the bumps' feed points, each partition drawing its own power along its M6 pins
IR_TOP := $(IR_DIR)/top

$(IR_TOP)/final.def: $(IR_TOP_DEF)
	@mkdir -p $(@D)
	@cp -p $< $@

$(IR_DIR)/power_top/activity/activity.tcl: $(IR_TOP)/final.def
	$(call IR_WORKLOAD,ir-scaled,$<,power_top,sgw,$(IR_TOP_DEF))

$(IR_TOP)/feed_points.txt: signoff/sgw.toml
	@mkdir -p $(@D)
	@python3 -c 'import sys, tomllib; sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	  [print(net, x, y) for net, points in sources.items() for layer, x, y in points]' $< > $@.new
	@test -s $@.new || { echo "ir-scaled: FAIL, no feed points in $<"; exit 1; }
	@mv $@.new $@

$(IR_TOP)/power_%.tsv: $(IR_DIR)/power_top/activity/activity.tcl $(IR_PART)/power_%.tsv $(IR_VIEW_tt) $(IR_VIEW_ss) \
  scripts/ir_power.tcl
	$(call IR_POWER,$(IR_TOP_LEFS),$(IR_LIBS_$(lastword $(subst _, ,$*))) $(IR_VIEW_$(lastword $(subst _, ,$*))),\
	  $(IR_TOP)/final.def,$(IR_DIR)/power_top,constraints/sgw_func.sdc,constraints/sgw_shift.sdc,scan_clk0 scan_clk1 scan_clk2 scan_clk3,\
	  sgw_partition $$($(IR_TABLE_MW) $(IR_PART)/power_$*.tsv))

$(IR_TOP)/ir_%.tsv: $(IR_TOP)/power_%.tsv $(IR_TOP)/feed_points.txt $(IR_PARTITION_LEF) scripts/ir_scaled.tcl
	@$(call IR_GRID,$(IR_TOP_LEFS),$(IR_TOP)/final.def,$(IR_TOP)/feed_points.txt,$<,$@.new,sgw_partition) > $(@:.tsv=.log) 2>&1 \
	  || { grep -v STA-1212 $(@:.tsv=.log) | tail -20; exit 1; }
	@mv $@.new $@
	@grep '^drop ' $(@:.tsv=.log) | sed 's|^|top |'

$(IR_TOP)/results.tsv: $(IR_TABLES:%=$(IR_TOP)/ir_%.tsv)
	@awk 'FNR > 1 || NR == 1' $^ > $@

ir-scaled-partition:
	@$(MAKE) --no-print-directory -j $(IR_THREADS) $(IR_PART)/results.tsv

ir-scaled-top:
	@$(MAKE) --no-print-directory -j $(IR_THREADS) $(IR_TOP)/results.tsv

# a level that cannot be analysed is reported as failing
ir-scaled:
	@$(MAKE) --no-print-directory ir-scaled-partition || true
	@$(MAKE) --no-print-directory ir-scaled-top || true
	@$(call IR_REPORT,ir-scaled,$(IR_DIR)/ir_results.tsv) \
	  --level partition=$(IR_PART)/results.tsv=$(IR_PARTITION_LIMIT) \
	  --level top=$(IR_TOP)/results.tsv=$(IR_TOP_LIMIT) --total $(IR_TOTAL_LIMIT) | tee $(IR_DIR)/summary.txt

# worst nodes and drop maps of each level and of their sum, kept in runs/ir
IR_RUN_DIR := runs/ir
IR_MAPS := $(foreach level,partition top sum,ir_$(level)_VDD.png ir_$(level)_VSS.png)

ir-results:
	@$(MAKE) --no-print-directory ir-scaled-partition
	@$(MAKE) --no-print-directory ir-scaled-top
	@rm -rf $(IR_DIR)/maps
	@mkdir -p $(IR_DIR)/maps
	@python3 scripts/ir_nodes.py --partition $(IR_PART) --partition-def $(IR_PART)/final.def \
	  --top $(IR_TOP) --top-def $(IR_TOP)/final.def --block sgw_partition --scale $(IR_SCALE) \
	  --limits $(IR_PARTITION_LIMIT),$(IR_TOP_LIMIT),$(IR_TOTAL_LIMIT) --target $@ \
	  --table $(IR_DIR)/ir_worst_nodes.rst --maps $(IR_DIR)/maps/maps.json
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/ir_map.py -rd maps=$(IR_DIR)/maps/maps.json \
	  -rd out=$(IR_DIR)/maps > $(IR_DIR)/maps/draw.log 2>&1 || { grep -v '^/' $(IR_DIR)/maps/draw.log | tail; exit 1; }
	@for file in $(IR_MAPS); do test -s $(IR_DIR)/maps/$$file || { echo "$@: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(IR_RUN_DIR)
	@cp $(IR_DIR)/ir_worst_nodes.rst $(IR_MAPS:%=$(IR_DIR)/maps/%) $(IR_RUN_DIR)/
	@echo "$@: worst nodes and drop maps in $(IR_RUN_DIR)"

# The kept results name the layouts that they were made from, and the hand-off takes them only with those layouts.
IR_STALE_CASE := tests/cases/ir_worst_nodes_stale.rst
IR_CURRENT = python3 scripts/ir_current.py $(1) partition=$(IR_PARTITION_DEF) top=$(IR_TOP_DEF)

ir-results-current:
	@$(call IR_CURRENT,$(IR_RUN_DIR)/ir_worst_nodes.rst) || { echo "ir-results-current: FAIL, run make ir-results"; exit 1; }

ir-results-current-bad:
	@mkdir -p $(IR_DIR)
	@status=0; $(call IR_CURRENT,$(IR_STALE_CASE)) > $(IR_DIR)/current_bad.log 2>&1 || status=$$?; \
	  cat $(IR_DIR)/current_bad.log; \
	  if [ $$status -eq 1 ] && grep -q 'is of partition layout ' $(IR_DIR)/current_bad.log \
	    && grep -q 'is of top layout ' $(IR_DIR)/current_bad.log; then \
	    echo "ir-results-current-bad: PASS, results of earlier layouts are refused"; \
	  else \
	    echo "ir-results-current-bad: FAIL, results of earlier layouts were taken"; exit 1; \
	  fi

# the partition's loads on a copy of its layout with the M6 supply straps over its north third cut away
IR_BAD := $(IR_DIR)/straps_cut

$(IR_BAD)/final.def: $(IR_PART)/final.def tests/cases/ir_straps_cut.txt scripts/ir_cut_straps.tcl
	@mkdir -p $(@D)
	@IR_LEFS='$(IR_LEFS)' IR_DEF=$< IR_CASE=tests/cases/ir_straps_cut.txt IR_OUT=$@ \
	  $(IR_OPENROAD) scripts/ir_cut_straps.tcl > $(@D)/cut.log 2>&1 || { tail -20 $(@D)/cut.log; exit 1; }
	@grep '^cut ' $(@D)/cut.log

$(IR_BAD)/power_%.tsv: $(IR_PART)/power_%.tsv
	@mkdir -p $(@D)
	@cp -p $< $@

$(IR_BAD)/ir_%.tsv: $(IR_BAD)/power_%.tsv $(IR_BAD)/final.def scripts/ir_scaled.tcl
	@$(call IR_GRID,$(IR_LEFS),$(IR_BAD)/final.def,pins,$<,$@.new) > $(@:.tsv=.log) 2>&1 \
	  || { grep -v STA-1212 $(@:.tsv=.log) | tail -20; exit 1; }
	@mv $@.new $@
	@grep '^drop ' $(@:.tsv=.log) | sed 's|^|cut partition |'

$(IR_BAD)/results.tsv: $(IR_TABLES:%=$(IR_BAD)/ir_%.tsv)
	@awk 'FNR > 1 || NR == 1' $^ > $@

ir-scaled-bad:
	@$(MAKE) --no-print-directory -j $(IR_THREADS) $(IR_BAD)/results.tsv
	@status=0; $(call IR_REPORT,ir-scaled,$(IR_BAD)/ir_results.tsv) \
	  --level partition=$(IR_BAD)/results.tsv=$(IR_PARTITION_LIMIT) > $(IR_BAD)/summary.txt || status=$$?; \
	  cat $(IR_BAD)/summary.txt; \
	  if [ $$status -eq 1 ] && grep -q '^  VDD at .*: FAIL$$' $(IR_BAD)/summary.txt; then \
	    echo "ir-scaled-bad: PASS, the check fails on the partition with its M6 supply straps cut"; \
	  else \
	    echo "ir-scaled-bad: FAIL, the check did not fail on the cut partition"; exit 1; \
	  fi

.SECONDARY: $(foreach table,$(IR_TABLES),$(foreach folder,$(IR_PART) $(IR_TOP) $(IR_BAD),$(folder)/power_$(table).tsv $(folder)/ir_$(table).tsv))
