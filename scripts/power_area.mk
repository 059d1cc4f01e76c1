.PHONY: idle-power idle-power-bad cell-shares cell-shares-bad

POWER_AREA := build/power_area
POWER_THREADS := 3
POWER_CORNERS := SS TT
POWER_LIBS_SS = $(SS_LIBS)
POWER_LIBS_TT = $(VIEW_LIBS_typical)
POWER_VIEW_SS := slow
POWER_VIEW_TT := typical
POWER_RUNS := workload idle
POWER_COPIES ?= 0 1 2 3 4 5 6 7
IDLE_POWER_LIMIT := 15
POWER_REGFILE_MODEL := rtl/models/fakeregfile_64x64.sv

first_file = $(firstword $(wildcard $(1)))
netlist_stage = $(if $(filter %6_final.v,$(1)),final,$(if $(filter %.place.v,$(1)),placed,synthesized))

# final netlists with their parasitics when they exist, else the placed and then the synthesized ones
POWER_PARTITION_NETLIST ?= $(call first_file,$(PARTITION_RESULTS)/6_final.v build/sgw_partition/place/sgw_partition.place.v \
  build/sgw_partition/synth/sgw_partition.v)
POWER_TOP_NETLIST ?= $(call first_file,$(TOP_FINAL_RESULTS)/6_final.v build/sgw/place/sgw.place.v build/sgw/synth/sgw.v)
POWER_PARTITION_SPEF ?= $(if $(filter final,$(call netlist_stage,$(POWER_PARTITION_NETLIST))),$(PARTITION_RESULTS)/6_final.spef)
POWER_TOP_SPEF ?= $(if $(filter final,$(call netlist_stage,$(POWER_TOP_NETLIST))),$(TOP_FINAL_RESULTS)/6_final.spef)
POWER_VIEWS := $(foreach corner,$(POWER_CORNERS),$(PARTITION_VIEWS)/sgw_partition_$(POWER_VIEW_$(corner)).lib)

# the simulator and the recipes below stay within the thread budget
$(POWER_AREA)/%: THREADS = $(POWER_THREADS)

$(POWER_AREA)/inputs.sha: FORCE
	$(call require,$(POWER_PARTITION_NETLIST),no partition netlist)
	$(call require,$(POWER_TOP_NETLIST),no top netlist)
	$(call stamp,$@,$(POWER_PARTITION_NETLIST) $(POWER_TOP_NETLIST) $(POWER_PARTITION_SPEF) $(POWER_TOP_SPEF) $(POWER_VIEWS) \
	  $(RTL_FILES) $(POWER_REGFILE_MODEL) tb/*.sv constraints/*.sdc,$(SS_LIBS) $(VIEW_LIBS_typical))

# copies, so that a layout rebuilt meanwhile cannot mix into one run
$(POWER_AREA)/inputs/sources.txt: $(POWER_AREA)/inputs.sha
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(POWER_PARTITION_NETLIST) $(@D)/sgw_partition.v
	cp $(POWER_TOP_NETLIST) $(@D)/sgw.v
	$(if $(POWER_PARTITION_SPEF),cp $(POWER_PARTITION_SPEF) $(@D)/sgw_partition.spef)
	$(if $(POWER_TOP_SPEF),cp $(POWER_TOP_SPEF) $(@D)/sgw.spef)
	@for corner in $(POWER_CORNERS); do \
	  case $$corner in SS) view=slow;; TT) view=typical;; esac; \
	  test -f $(PARTITION_VIEWS)/sgw_partition_$$view.lib || { echo "error: no partition view $$view"; exit 1; }; \
	  cp $(PARTITION_VIEWS)/sgw_partition_$$view.lib $(@D)/sgw_partition_$$corner.lib; \
	done
	@{ echo "partition: $(call netlist_stage,$(POWER_PARTITION_NETLIST)) netlist $(POWER_PARTITION_NETLIST), parasitics $(or $(POWER_PARTITION_SPEF),none)"; \
	  echo "top: $(call netlist_stage,$(POWER_TOP_NETLIST)) netlist $(POWER_TOP_NETLIST), parasitics $(or $(POWER_TOP_SPEF),none)"; } > $@

# the kit has functional models for RVT only, so each is copied under the LVT and SLVT names
$(POWER_AREA)/cells/empty.v:
	@mkdir -p $(@D)
	@for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@cp $(PLATFORM_DIR)/verilog/stdcell/empty.v $@

# windows from the RTL: the workload's steady window and the idle run's window, each ended by its note
$(POWER_AREA)/rtl/windows.txt: $(POWER_AREA)/inputs.sha $(POWER_AREA)/cells/empty.v
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["$(POWER_REGFILE_MODEL)"] + d["bench"]["files"]))' > $(@D)/files.f
	@ls $(POWER_AREA)/cells/*_R.v >> $(@D)/files.f
	@for run in $(POWER_RUNS); do \
	  $(call SIM_CMD,sgw_tb,$(@D)/files.f,1) +test=$$run > $(@D)/$$run.log 2>&1 || { tail -20 $(@D)/$$run.log; exit 1; }; \
	  grep -q '^BENCH PASS' $(@D)/$$run.log || { echo "error: $$run fails on the RTL"; exit 1; }; \
	  period=$$(sed -n 's/.*core clock \([0-9.]*\) ns.*/\1/p' $(@D)/$$run.log | head -1); \
	  sed -n -E "s/^cycle ([0-9]+): (steady|idle) window of ([0-9]+) cycles.*/$$run \1 \3/p" $(@D)/$$run.log | head -1 \
	    | awk -v period=$$period '{ printf "%s %.3f %.3f\n", $$1, ($$2 - $$3) * period, $$2 * period }' >> $@.new; \
	  grep -q "^$$run " $@.new || { echo "error: no window in the $$run run"; exit 1; }; \
	done
	@mv $@.new $@

# the run on the netlists, dumping the nets of the top and of each partition over its window
POWER_SCOPE := sgw_power_tb.bench.dut
POWER_SCOPES = $(POWER_SCOPE)=$(1)/top.txt $(foreach copy,0 1 2 3 4 5 6 7,$(POWER_SCOPE).u_partition$(copy)=$(1)/partition$(copy).txt)

$(POWER_AREA)/gate/files.f: $(POWER_AREA)/inputs/sources.txt $(POWER_AREA)/cells/empty.v
	@mkdir -p $(@D)
	@printf '%s\n' rtl/sgw_pkg.sv $(POWER_AREA)/inputs/sgw.v $(POWER_AREA)/inputs/sgw_partition.v $(POWER_REGFILE_MODEL) \
	  $(POWER_AREA)/cells/*_*.v > $@
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> $@
	@echo tb/sgw_power_tb.sv >> $@

$(POWER_AREA)/gate/%.vcd: $(POWER_AREA)/gate/files.f $(POWER_AREA)/rtl/windows.txt
	@read -r run from to <<< "$$(grep '^$* ' $(POWER_AREA)/rtl/windows.txt)"; \
	  echo "$* on the netlists, nets dumped from $$from to $$to ns"; \
	  $(call SIM_CMD,sgw_power_tb,$<,1) +test=$* +power_from_ns=$$from +power_to_ns=$$to +power_vcd=$@.part \
	    > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/$*.log || { tail -20 $(@D)/$*.log; echo "error: $* fails on the netlists"; exit 1; }
	@window=$$(grep -E '^cycle [0-9]+: (steady|idle) window' $(POWER_AREA)/rtl/$*.log | cut -d: -f1-2); \
	  grep -q "^$$window" $(@D)/$*.log || { echo "error: the $* window on the netlists is not the RTL's ($$window)"; exit 1; }
	@mv $@.part $@

$(POWER_AREA)/activity/%/top.txt: $(POWER_AREA)/gate/%.vcd scripts/vcd_activity.py
	@mkdir -p $(@D)
	@read -r run from to <<< "$$(grep '^$* ' $(POWER_AREA)/rtl/windows.txt)"; \
	  python3 scripts/vcd_activity.py --vcd $< --from-ns $$from --to-ns $$to \
	    $(addprefix --scope ,$(call POWER_SCOPES,$(@D))) > $(@D).log
	@sed 's/^/$*: /' $(@D).log

# one timing session per level, corner and copy, each taking both windows
POWER_STA = POWER_LIBS='$(1)' POWER_NETLISTS='$(2)' POWER_DESIGN=$(3) POWER_SDC=$(4) POWER_SPEF='$(5)' \
  POWER_RUNS='$(6)' POWER_REPORT=$(7) sta -no_init -no_splash -exit scripts/idle_power.tcl

power_corner = $(word 1,$(subst _, ,$*))
power_copy = $(word 2,$(subst _, ,$*))

$(POWER_AREA)/power/partition_%.txt: $(foreach run,$(POWER_RUNS),$(POWER_AREA)/activity/$(run)/top.txt) scripts/idle_power.tcl
	@mkdir -p $(@D)
	@$(call POWER_STA,$(POWER_LIBS_$(power_corner)),$(POWER_AREA)/inputs/sgw_partition.v,sgw_partition,$(PARTITION_SDC),$(wildcard \
	  $(POWER_AREA)/inputs/sgw_partition.spef),$(foreach run,$(POWER_RUNS),$(run) $(POWER_AREA)/activity/$(run)/partition$(power_copy).txt),$@.part) \
	  > $(@D)/partition_$*.log 2>&1 || { grep -v '^Warning' $(@D)/partition_$*.log | tail -20; exit 1; }
	@mv $@.part $@

$(POWER_AREA)/power/top_%.txt: $(foreach run,$(POWER_RUNS),$(POWER_AREA)/activity/$(run)/top.txt) scripts/idle_power.tcl
	@mkdir -p $(@D)
	@$(call POWER_STA,$(POWER_LIBS_$*) $(POWER_AREA)/inputs/sgw_partition_$*.lib,$(POWER_AREA)/inputs/sgw.v,sgw,$(TOP_SDC),$(wildcard \
	  $(POWER_AREA)/inputs/sgw.spef),$(foreach run,$(POWER_RUNS),$(run) $(POWER_AREA)/activity/$(run)/top.txt),$@.part) \
	  > $(@D)/top_$*.log 2>&1 || { grep -v '^Warning' $(@D)/top_$*.log | tail -20; exit 1; }
	@mv $@.part $@

POWER_REPORTS := $(foreach corner,$(POWER_CORNERS),$(POWER_AREA)/power/top_$(corner).txt \
  $(foreach copy,$(POWER_COPIES),$(POWER_AREA)/power/partition_$(corner)_$(copy).txt))
POWER_SUMMARY = python3 scripts/power_summary.py --reports $(POWER_AREA)/power --corners $(POWER_CORNERS) \
  --counted $(POWER_COPIES) --max-pct $(IDLE_POWER_LIMIT)

# the netlist runs one after the other with the simulator's threads, then single-threaded timing sessions side by side
idle-power: $(POWER_AREA)/inputs.sha
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_RUNS:%=$(POWER_AREA)/gate/%.vcd)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(POWER_THREADS) $(POWER_REPORTS)
	@cat $(POWER_AREA)/inputs/sources.txt
	@$(POWER_SUMMARY) --name idle-power

# the workload window given as the idle one, whose gated clocks run and whose ratio is 100%
idle-power-bad: $(POWER_AREA)/inputs.sha
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_RUNS:%=$(POWER_AREA)/gate/%.vcd)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(POWER_THREADS) $(POWER_REPORTS)
	@status=0; $(POWER_SUMMARY) --name idle-power --idle workload > $(POWER_AREA)/bad.log 2>&1 || status=$$?; \
	  cat $(POWER_AREA)/bad.log; \
	  if [ $$status = 1 ] && grep -q '^idle-power: FAIL, .*gated clocks toggle' $(POWER_AREA)/bad.log \
	    && grep -q 'idle 100.00% of full load at SS' $(POWER_AREA)/bad.log; then \
	    echo "idle-power-bad: PASS, the check fails on the workload window given as idle"; \
	  else \
	    echo "idle-power-bad: FAIL, the check did not fail on the workload window given as idle"; exit 1; \
	  fi

# hold buffer and SLVT shares of each level's layout, the final one when it exists
CELL_SHARES_PARTITION_DEF ?= $(call first_file,build/sgw_partition/final/final.def $(PARTITION_RESULTS)/6_final.def \
  build/sgw_partition/place/sgw_partition.place.def)
CELL_SHARES_TOP_DEF ?= $(call first_file,build/sgw/final/final.def $(TOP_FINAL_RESULTS)/6_final.def build/sgw/place/sgw.place.def)
CELL_SHARES_LEFS = $(CHECK_LEFS) $(PARTITION_VIEWS)/sgw_partition.lef
CELL_SHARES = python3 scripts/cell_shares.py --lef $(CELL_SHARES_LEFS)

cell-shares:
	$(call require,$(CELL_SHARES_PARTITION_DEF),no partition DEF)
	$(call require,$(CELL_SHARES_TOP_DEF),no top DEF)
	@$(CELL_SHARES) --level partition=$(CELL_SHARES_PARTITION_DEF)*8 --level top=$(CELL_SHARES_TOP_DEF) \
	  $(addprefix --log partition=,$(wildcard build/sgw_partition/logs/asap7/sgw_partition/base/*.log)) \
	  $(addprefix --log top=,$(wildcard build/sgw/logs/asap7/sgw/base/*.log build/sgw/logs/asap7/sgw/eco/eco_*.log))

# a small partition whose hold buffers and SLVT cells are both over their bars
cell-shares-bad:
	@mkdir -p $(POWER_AREA)
	@status=0; $(CELL_SHARES) --level partition=tests/cases/cell_shares_bad.def*8 --level top=tests/cases/cell_shares_bad.def \
	  > $(POWER_AREA)/cell_shares_bad.log 2>&1 || status=$$?; \
	  cat $(POWER_AREA)/cell_shares_bad.log; \
	  if [ $$status = 1 ] && grep -q '^cell-shares: FAIL, hold buffer area partition .*SLVT partition .*SLVT block' \
	    $(POWER_AREA)/cell_shares_bad.log; then \
	    echo "cell-shares-bad: PASS, the check fails on the bad layout"; \
	  else \
	    echo "cell-shares-bad: FAIL, the check did not fail on the bad layout"; exit 1; \
	  fi
