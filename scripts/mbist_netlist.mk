.PHONY: mbist-netlist mbist-netlist-bad

# mbist of all 64 SRAMs through the register port, on the final netlists
MBIST_TOP_NETLIST ?= build/sgw/results/asap7/sgw/eco/6_final.v
MBIST_PARTITION_NETLIST ?= build/sgw_partition/results/asap7/sgw_partition/base/6_final.v
MBIST_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MBIST_CELLS := build/mbist_netlist/cells
MBIST_SECONDS := 1800

# the faulty model and the one fail bit it must set
MBIST_BAD_CASE := tests/cases/mbist_stuck_bit.patch
MBIST_BAD_FAIL_BIT := u_partition5 bit 6

mbist-netlist mbist-netlist-bad: override THREADS = 3

# the kit has functional models for RVT only, so each is copied under the LVT and SLVT names, the
# empty models of fill, decap and tap cells too
$(MBIST_CELLS)/empty.v:
	@mkdir -p $(@D)
	@for model in $(MBIST_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	  for vt in R L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@for vt in L SL; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(MBIST_CELL_MODELS)/empty.v > $(@D)/empty_$$vt.v; done
	@cp $(MBIST_CELL_MODELS)/empty.v $@

# $(1) SRAM model, $(2) run folder
define MBIST_RUN
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -s $(MBIST_TOP_NETLIST) || { echo "$@: FAIL, no top netlist $(MBIST_TOP_NETLIST)"; exit 1; }
	@test -s $(MBIST_PARTITION_NETLIST) || { echo "$@: FAIL, no partition netlist $(MBIST_PARTITION_NETLIST)"; exit 1; }
	@python3 scripts/mbist_netlist_power.py $(MBIST_TOP_NETLIST) $(2)/top.v
	@python3 scripts/mbist_netlist_power.py $(MBIST_PARTITION_NETLIST) $(2)/partition.v
	@printf '%s\n' tests/mbist_netlist_tb.sv $(2)/top.v $(2)/partition.v $(1) $(MBIST_CELLS)/*.v > $(2)/files.f
	@start=$$(date +%s); status=0; \
	  timeout $(MBIST_SECONDS) $(call SIM_CMD,mbist_netlist_tb,$(2)/files.f,1) > $(2)/sim.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/status; echo $$(( $$(date +%s) - start )) > $(2)/seconds
	@if [ "$$(cat $(2)/status)" = 124 ]; then echo "simulation stopped after $(MBIST_SECONDS) s" >> $(2)/sim.log; fi
endef

mbist-netlist: $(MBIST_CELLS)/empty.v
	$(call MBIST_RUN,rtl/models/fakeregfile_64x64.sv,build/mbist_netlist/run)
	@if [ "$$(cat build/mbist_netlist/run/status)" = 0 ] && grep -q '^MBIST PASS' build/mbist_netlist/run/sim.log; then \
	  echo "mbist-netlist: PASS, $$(sed -n 's/^MBIST PASS //p' build/mbist_netlist/run/sim.log), $$(cat build/mbist_netlist/run/seconds) s"; \
	else \
	  grep -E '^MBIST|^fail bit|^simulation stopped|rror' build/mbist_netlist/run/sim.log | head -80; \
	  echo "mbist-netlist: FAIL, log in build/mbist_netlist/run/sim.log"; exit 1; \
	fi

# the same run with one read data bit of one SRAM stuck at 0
mbist-netlist-bad: $(MBIST_CELLS)/empty.v
	@rm -rf build/mbist_netlist/bad_model
	@mkdir -p build/mbist_netlist/bad_model
	@cp rtl/models/fakeregfile_64x64.sv build/mbist_netlist/bad_model/
	@patch -s build/mbist_netlist/bad_model/fakeregfile_64x64.sv < $(MBIST_BAD_CASE)
	$(call MBIST_RUN,build/mbist_netlist/bad_model/fakeregfile_64x64.sv,build/mbist_netlist/bad)
	@grep -E '^MBIST FAIL|^fail bit' build/mbist_netlist/bad/sim.log || true
	@if [ "$$(cat build/mbist_netlist/bad/status)" != 0 ] && grep -q '^MBIST FAIL 1 of 64 fail bits set' build/mbist_netlist/bad/sim.log \
	  && grep -q '^fail bit $(MBIST_BAD_FAIL_BIT) ' build/mbist_netlist/bad/sim.log; then \
	  echo "mbist-netlist-bad: PASS, the check fails on the faulty SRAM with exactly $(MBIST_BAD_FAIL_BIT) set"; \
	else \
	  tail -20 build/mbist_netlist/bad/sim.log; \
	  echo "mbist-netlist-bad: FAIL, the check did not name $(MBIST_BAD_FAIL_BIT) alone"; exit 1; \
	fi
