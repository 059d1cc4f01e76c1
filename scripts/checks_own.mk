.PHONY: reset-sim reset-sim-bad scan-shift scan-shift-bad throughput-entries throughput-entries-bad

DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
# models of the cells that the RTL instantiates: clock gates, latches and the clock multiplexers
RTL_CELL_MODELS := $(addprefix $(CELL_MODELS)/asap7sc7p5t_,SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
REGFILE_MODEL := rtl/models/fakeregfile_64x64.sv

# reset from an unknown start
define RESET_SIM
	@rm -rf $(2)
	@mkdir -p $(2)
	@printf '%s\n' $(addprefix $(1)/,$(DESIGN_FILES)) $(1)/$(REGFILE_MODEL) $(RTL_CELL_MODELS) tests/reset_sim_tb.sv > $(2)/files.f
	@status=0; $(call SIM_CMD,reset_sim_tb,$(2)/files.f,1) > $(2)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/status
endef

reset-sim:
	$(call RESET_SIM,.,build/reset_sim)
	@if [ "$$(cat build/reset_sim/status)" = 0 ] && grep -q '^RESET PASS' build/reset_sim/sim.log; then \
	  echo "reset-sim: PASS, $$(sed -n 's/^RESET PASS //p' build/reset_sim/sim.log)"; \
	else \
	  grep -E '^cycle [0-9]+: |error' build/reset_sim/sim.log | head -40; \
	  echo "reset-sim: FAIL, log in build/reset_sim/sim.log"; exit 1; \
	fi

# the same run on a copy of the RTL with one register left out of its reset
reset-sim-bad:
	@rm -rf build/reset_sim_bad/rtl
	@mkdir -p build/reset_sim_bad
	@cp -r rtl build/reset_sim_bad/rtl
	@patch -s -p1 -d build/reset_sim_bad < tests/cases/reset_sim_bad.patch
	$(call RESET_SIM,build/reset_sim_bad,build/reset_sim_bad/run)
	@if [ "$$(cat build/reset_sim_bad/run/status)" != 0 ] && grep -q '^RESET FAIL' build/reset_sim_bad/run/sim.log; then \
	  echo "reset-sim-bad: PASS, the check fails on the bad RTL ($$(grep -c '^cycle' build/reset_sim_bad/run/sim.log) outputs unknown)"; \
	else \
	  tail -20 build/reset_sim_bad/run/sim.log; \
	  echo "reset-sim-bad: FAIL, the check did not fail on the bad RTL"; exit 1; \
	fi

# scan shift through the placed netlists
SCAN_TOP_NETLIST ?= build/sgw/place/sgw.place.v
SCAN_PARTITION_NETLIST ?= build/sgw_partition/place/sgw_partition.place.v
SCAN_CELLS := build/scan_shift/cells

# the kit has functional models for RVT only, so each is copied under the LVT and SLVT names
$(SCAN_CELLS)/empty.v:
	@mkdir -p $(@D)
	@for model in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@cp $(CELL_MODELS)/empty.v $@

define SCAN_SHIFT
	@mkdir -p $(3)
	@rm -f $(3)/status $(3)/sim.log
	@python3 scripts/scan_chains.py --top $(1) --partition $(2) --chains $(3)/chains.txt > $(3)/chains.log 2>&1 \
	  || echo 1 > $(3)/status
	@printf '%s\n' tests/scan_shift_tb.sv $(1) $(2) $(REGFILE_MODEL) $(SCAN_CELLS)/*.v > $(3)/files.f
	@test -f $(3)/status || { status=0; \
	  $(call SIM_CMD,scan_shift_tb,$(3)/files.f,1) +chains=$(3)/chains.txt +seed=1 > $(3)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(3)/status; }
endef

scan-shift: $(SCAN_CELLS)/empty.v
	@test -s $(SCAN_PARTITION_NETLIST) || { echo "scan-shift: FAIL, no $(SCAN_PARTITION_NETLIST), run make place-partition"; exit 1; }
	@test -s $(SCAN_TOP_NETLIST) || { echo "scan-shift: FAIL, no $(SCAN_TOP_NETLIST), run make place-top"; exit 1; }
	$(call SCAN_SHIFT,$(SCAN_TOP_NETLIST),$(SCAN_PARTITION_NETLIST),build/scan_shift/run)
	@cat build/scan_shift/run/chains.log
	@if [ "$$(cat build/scan_shift/run/status)" = 0 ] && grep -q '^SHIFT PASS' build/scan_shift/run/sim.log; then \
	  echo "scan-shift: PASS, $$(sed -n 's/^scan chains: //p' build/scan_shift/run/chains.log | tail -1), each shifts through in as many cycles"; \
	else \
	  grep -E '^FAIL|error' build/scan_shift/run/sim.log 2>/dev/null | head -40; \
	  echo "scan-shift: FAIL, logs in build/scan_shift/run"; exit 1; \
	fi

# bad netlists, one with a lockup latch bypassed and one with a flop left off its chain
scan-shift-bad: $(SCAN_CELLS)/empty.v
	@test -s $(SCAN_PARTITION_NETLIST) -a -s $(SCAN_TOP_NETLIST) || { echo "scan-shift-bad: FAIL, no placed netlists"; exit 1; }
	@mkdir -p build/scan_shift/latch_bypass build/scan_shift/flop_removed
	@python3 scripts/scan_netlist_edit.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
	  --case tests/cases/scan_latch_bypass.txt --out build/scan_shift/latch_bypass
	@python3 scripts/scan_netlist_edit.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PARTITION_NETLIST) \
	  --case tests/cases/scan_flop_removed.txt --out build/scan_shift/flop_removed
	$(call SCAN_SHIFT,build/scan_shift/latch_bypass/top.v,build/scan_shift/latch_bypass/partition.v,build/scan_shift/latch_bypass)
	$(call SCAN_SHIFT,build/scan_shift/flop_removed/top.v,build/scan_shift/flop_removed/partition.v,build/scan_shift/flop_removed)
	@grep -h '^FAIL' build/scan_shift/latch_bypass/sim.log 2>/dev/null || true
	@grep -h 'on no chain' build/scan_shift/flop_removed/chains.log || true
	@if [ "$$(cat build/scan_shift/latch_bypass/status)" != 0 ] && grep -q 'comes back after' build/scan_shift/latch_bypass/sim.log \
	  && [ "$$(cat build/scan_shift/flop_removed/status)" != 0 ] && grep -q 'on no chain' build/scan_shift/flop_removed/chains.log; then \
	  echo "scan-shift-bad: PASS, the check fails on both bad netlists"; \
	else \
	  echo "scan-shift-bad: FAIL, the check passed a bad netlist, logs in build/scan_shift"; exit 1; \
	fi

# sustained workload at fewer and more entries
THROUGHPUT_LIMIT := 99

throughput-entries:
	@result=PASS; figures=; \
	  for entries in 16 48; do \
	    output=$$(THREADS=$(THREADS) scripts/throughput_entries.sh $$entries build/throughput_entries/$$entries) \
	      || { echo "$$output"; echo "throughput-entries: FAIL, no run at ENTRIES = $$entries"; exit 1; }; \
	    read -r figure verdict <<< "$$output"; \
	    figures="$$figures, $$figure% at ENTRIES = $$entries (bench $$verdict)"; \
	    if [ "$$figure" -lt $(THROUGHPUT_LIMIT) ] || [ "$$verdict" != PASS ]; then result=FAIL; fi; \
	  done; \
	  echo "throughput-entries: $$result, outbound_load_pct$${figures#,}, at least $(THROUGHPUT_LIMIT)% required"; \
	  test $$result = PASS

# four entries lie outside the allowed range but show the check failing when entries run short
throughput-entries-bad:
	@output=$$(THREADS=$(THREADS) scripts/throughput_entries.sh 4 build/throughput_entries/4) \
	  || { echo "$$output"; echo "throughput-entries-bad: FAIL, no run at ENTRIES = 4"; exit 1; }; \
	  read -r figure verdict <<< "$$output"; \
	  if [ "$$figure" -lt $(THROUGHPUT_LIMIT) ]; then \
	    echo "throughput-entries-bad: PASS, outbound_load_pct $$figure% at ENTRIES = 4 fails the check"; \
	  else \
	    echo "throughput-entries-bad: FAIL, outbound_load_pct $$figure% at ENTRIES = 4 passes the check"; exit 1; \
	  fi

# capture arrivals of the four scan clock trunks at the partitions, on the routed top
.PHONY: scan-clocks-top scan-clocks-top-bad
SCAN_CLOCKS = FLOW_HOME=$(FLOW_HOME) LIBS='$(SS_LIBS) $(PARTITION_VIEWS)/sgw_partition_slow.lib' \
  SCAN_CLOCK_DB=$(TOP_FINAL_RESULTS)/6_final.odb SCAN_CLOCK_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
  SCAN_CLOCK_SDC=$(1) SCAN_CLOCK_SPREAD=20 PARTITION_INSTANCES='$(shell sed -n 's/^export PARTITION_INSTANCES = //p' flow/sgw/config.mk)' \
  $(ROUTER_CMD) scripts/scan_clocks.tcl

scan-clocks-top:
	@test -s $(TOP_FINAL_RESULTS)/6_final.odb || { echo "scan-clocks-top: FAIL, no routed top, run make final-top"; exit 1; }
	@mkdir -p build/scan_clocks
	@$(call SCAN_CLOCKS,constraints/sgw_capture.sdc) > build/scan_clocks/good.log 2>&1; status=$$?; \
	  grep '^scan clocks' build/scan_clocks/good.log; \
	  grep -q '^scan clocks: PASS' build/scan_clocks/good.log && test $$status -eq 0 || { tail -5 build/scan_clocks/good.log; exit 1; }

# one trunk 50 ps late must fail the check
scan-clocks-top-bad:
	@test -s $(TOP_FINAL_RESULTS)/6_final.odb || { echo "scan-clocks-top-bad: FAIL, no routed top, run make final-top"; exit 1; }
	@mkdir -p build/scan_clocks
	@status=0; $(call SCAN_CLOCKS,tests/cases/scan_clock_late.sdc) > build/scan_clocks/bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^scan clocks: FAIL' build/scan_clocks/bad.log; then \
	    echo "scan-clocks-top-bad: PASS, the check fails with one trunk late ($$(grep -o 'spread [0-9.]* ps' build/scan_clocks/bad.log))"; \
	  else \
	    tail -5 build/scan_clocks/bad.log; echo "scan-clocks-top-bad: FAIL, the late trunk was not caught"; exit 1; \
	  fi
