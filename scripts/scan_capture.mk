.PHONY: scan-capture scan-capture-bad

# one capture through the final netlists, or through the placed ones with SCAN_CAPTURE_STAGE=placed
SCAN_CAPTURE_STAGE ?= final
ifeq ($(SCAN_CAPTURE_STAGE),placed)
SCAN_CAPTURE_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
SCAN_CAPTURE_PARTITION_NETLIST ?= $(SCAN_PARTITION_NETLIST)
else
SCAN_CAPTURE_TOP_NETLIST ?= build/sgw/results/asap7/sgw/eco/6_final.v
SCAN_CAPTURE_PARTITION_NETLIST ?= build/sgw_partition/results/asap7/sgw_partition/base/6_final.v
endif
SCAN_CAPTURE_CELLS := build/scan_capture/cells
SCAN_CAPTURE_SECONDS := 600
SCAN_CAPTURE_BAD_CASES := scan_capture_gate_tied scan_capture_clock_held
SCAN_CAPTURE_GATE := build/scan_capture/scan_capture_gate_tied
SCAN_CAPTURE_CLOCK := build/scan_capture/scan_capture_clock_held

scan-capture scan-capture-bad: override THREADS = 2

# RVT models under all three names, as for the shift check. The clock trees have no delay in this
# simulation, so flops get 10 ps from clock to output and none can take a value that another flop
# has just captured on the same edge.
$(SCAN_CAPTURE_CELLS)/empty.v:
	@mkdir -p $(@D)
	@for model in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in R L SL; do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^(\s*)buf \(QN, /\1buf #0.01 (QN, /' \
	      $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@for vt in L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS)/empty.v > $(@D)/empty_$$vt.v; done
	@cp $(CELL_MODELS)/empty.v $@

# $(1) top netlist, $(2) partition netlist, $(3) run folder
define SCAN_CAPTURE
	@mkdir -p $(3)
	@rm -f $(3)/status $(3)/sim.log
	@python3 scripts/scan_capture.py --top $(1) --partition $(2) --out $(3) --seed 1 > $(3)/flops.log 2>&1 \
	  || echo 1 > $(3)/status
	@printf '%s\n' tests/scan_capture_tb.sv $(3)/probes.sv $(3)/dut.sv $(1) $(2) $(REGFILE_MODEL) \
	  $(SCAN_CAPTURE_CELLS)/*.v > $(3)/files.f
	@test -f $(3)/status || { status=0; \
	  timeout $(SCAN_CAPTURE_SECONDS) $(call SIM_CMD,scan_capture_tb,$(3)/files.f,1) +flops=$(3)/flops.txt +seed=1 \
	    > $(3)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(3)/status; }
	@if [ "$$(cat $(3)/status)" = 124 ]; then echo "simulation stopped after $(SCAN_CAPTURE_SECONDS) s" >> $(3)/sim.log; fi
endef

# copies without supply pins, which the cell models do not have
build/scan_capture/netlists/top.v: FORCE
	@test -s $(SCAN_CAPTURE_TOP_NETLIST) || { echo "scan capture: FAIL, no top netlist $(SCAN_CAPTURE_TOP_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@python3 scripts/mbist_netlist_power.py $(SCAN_CAPTURE_TOP_NETLIST) $@ > $(@D)/top.log

build/scan_capture/netlists/partition.v: FORCE
	@test -s $(SCAN_CAPTURE_PARTITION_NETLIST) \
	  || { echo "scan capture: FAIL, no partition netlist $(SCAN_CAPTURE_PARTITION_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@python3 scripts/mbist_netlist_power.py $(SCAN_CAPTURE_PARTITION_NETLIST) $@ > $(@D)/partition.log

scan-capture: $(SCAN_CAPTURE_CELLS)/empty.v build/scan_capture/netlists/top.v build/scan_capture/netlists/partition.v
	$(call SCAN_CAPTURE,build/scan_capture/netlists/top.v,build/scan_capture/netlists/partition.v,build/scan_capture/run)
	@cat build/scan_capture/run/flops.log
	@if [ "$$(cat build/scan_capture/run/status)" = 0 ] && grep -q '^CAPTURE PASS' build/scan_capture/run/sim.log; then \
	  echo "scan-capture: PASS, $$(sed -n 's/^CAPTURE PASS //p' build/scan_capture/run/sim.log) against D before the edge" \
	    "($(SCAN_CAPTURE_STAGE) netlists)"; \
	else \
	  grep -E '^FAIL|^CAPTURE|rror|^simulation stopped' build/scan_capture/run/sim.log 2>/dev/null | head -40; \
	  echo "scan-capture: FAIL, logs in build/scan_capture/run"; exit 1; \
	fi

# a clock gate whose test enable is tied low, and a partition whose clock is held in capture. Each must
# fail with registers that see no capture edge
scan-capture-bad: $(SCAN_CAPTURE_CELLS)/empty.v build/scan_capture/netlists/top.v build/scan_capture/netlists/partition.v
	@for case in $(SCAN_CAPTURE_BAD_CASES); do \
	  mkdir -p build/scan_capture/$$case; \
	  python3 scripts/scan_netlist_edit.py --top build/scan_capture/netlists/top.v \
	    --partition build/scan_capture/netlists/partition.v --case tests/cases/$$case.txt \
	    --out build/scan_capture/$$case || exit 1; \
	done
	$(call SCAN_CAPTURE,$(SCAN_CAPTURE_GATE)/top.v,$(SCAN_CAPTURE_GATE)/partition.v,$(SCAN_CAPTURE_GATE))
	$(call SCAN_CAPTURE,$(SCAN_CAPTURE_CLOCK)/top.v,$(SCAN_CAPTURE_CLOCK)/partition.v,$(SCAN_CAPTURE_CLOCK))
	@result=PASS; \
	  for case in $(SCAN_CAPTURE_BAD_CASES); do \
	    log=build/scan_capture/$$case/sim.log; \
	    unclocked=$$(sed -n 's/^CAPTURE FAIL .* \([0-9]*\) not clocked once.*/\1/p' $$log 2>/dev/null); \
	    if [ "$$(cat build/scan_capture/$$case/status)" != 0 ] && [ "$${unclocked:-0}" -gt 0 ]; then \
	      echo "$$case: $$(sed -n 's/^CAPTURE FAIL //p' $$log)"; \
	    else \
	      echo "$$case: the check did not fail on registers left out of the capture"; tail -5 $$log 2>/dev/null; \
	      result=FAIL; \
	    fi; \
	  done; \
	  if [ $$result = PASS ]; then \
	    echo "scan-capture-bad: PASS, the check fails on both bad netlists"; \
	  else \
	    echo "scan-capture-bad: FAIL, the check passed a bad netlist, logs in build/scan_capture"; exit 1; \
	  fi
