.PHONY: flat-timing flat-timing-bad flat-clock flat-clock-bad

FLAT_WORK := build/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_THREADS := 2
FLAT_TIME_LIMIT := 2400
FLAT_CLOCKS ?= propagated

# fitting parasitics leave about a hundred tie and constant drivers bare in the whole block, and a SPEF of another
# layout leaves thousands
FLAT_BARE_LIMIT := 1000
FLAT_SIGNOFF_CORNER_slow := SS
FLAT_SIGNOFF_CORNER_fast := FF

# each level's netlist and parasitics from its sign-off run where that has run, else from the flow
# (FLAT_SOURCE=flow or signoff sets both levels)
flat_from = $(or $(FLAT_SOURCE),$(if $(wildcard build/signoff/$(1)/layout/final.v),signoff,flow))
flat_netlist_signoff = build/signoff/$(1)/layout/final.v
flat_results = build/$(1)/results/asap7/$(1)/$(if $(filter sgw,$(1)),eco,base)
flat_netlist_flow = $(flat_results)/6_final.v
flat_spef_signoff = build/signoff/$(1)/parasitics/$(FLAT_SIGNOFF_CORNER_$(2)).spef
flat_spef_flow = $(flat_results)/6_final.spef

FLAT_TOP_NETLIST ?= $(call flat_netlist_$(call flat_from,sgw),sgw)
FLAT_PARTITION_NETLIST ?= $(call flat_netlist_$(call flat_from,sgw_partition),sgw_partition)
FLAT_TOP_SPEF_slow ?= $(call flat_spef_$(call flat_from,sgw),sgw,slow)
FLAT_TOP_SPEF_fast ?= $(call flat_spef_$(call flat_from,sgw),sgw,fast)
FLAT_PARTITION_SPEF_slow ?= $(call flat_spef_$(call flat_from,sgw_partition),sgw_partition,slow)
FLAT_PARTITION_SPEF_fast ?= $(call flat_spef_$(call flat_from,sgw_partition),sgw_partition,fast)

# the cell libraries with the clock gates' arc mended (see the view libraries in the Makefile)
FLAT_LIBS_slow := $(MENDED_LIBS_slow)
FLAT_LIBS_fast := $(MENDED_LIBS_fast)
FLAT_MENDED := $(MENDED_FILES)

# one timer session: $(1) script, $(2) mode, $(3) corner, $(4) folder, $(5) overlays, $(6) top netlist
FLAT_STA = mkdir -p $(4) && rm -f $(4)/*.rpt $(4)/status && { status=0; \
  FLAT_LIBS='$(FLAT_LIBS_$(3))' FLAT_TOP_NETLIST=$(or $(6),$(FLAT_TOP_NETLIST)) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) \
  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(3)) FLAT_SDC=constraints/sgw_$(2).sdc FLAT_OVERLAY='$(5)' \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_BARE_LIMIT=$(FLAT_BARE_LIMIT) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) \
  timeout $(FLAT_TIME_LIMIT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_$(1).tcl \
  > $(4)/session.log 2>&1 || status=$$?; echo $$status > $(4)/status; }

# every input of the corners named, or the check fails before it starts
flat_inputs = for file in $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
  $(foreach corner,$(2),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_PARTITION_SPEF_$(corner))); do \
  test -s $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done; \
  echo "$(1): top $(FLAT_TOP_NETLIST) with $(foreach corner,$(2),$(FLAT_TOP_SPEF_$(corner))), partition \
  $(FLAT_PARTITION_NETLIST) with $(foreach corner,$(2),$(FLAT_PARTITION_SPEF_$(corner)))"

# setup and hold in every mode at both corners, the two corners of a mode side by side
flat-timing: $(FLAT_MENDED)
	@$(call flat_inputs,flat-timing,$(FLAT_CORNERS))
	@rm -f $(FLAT_WORK)/timing/summary.new
	@$(foreach mode,$(FLAT_MODES),echo "flat-timing: $(mode) at $(FLAT_CORNERS)"; \
	  $(foreach corner,$(FLAT_CORNERS),( $(call FLAT_STA,timing,$(mode),$(corner),$(FLAT_WORK)/timing/$(mode)_$(corner)) ) &) \
	  wait;)
	@result=PASS; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    folder=$(FLAT_WORK)/timing/$${mode}_$${corner}; \
	    grep -h -E '^(worst (setup|hold)|drivers without parasitics|[a-z]+: [0-9]+ s$$)' $$folder/session.log || true; \
	    line=$$(grep -h "^flat-timing $$mode $$corner:" $$folder/session.log || true); \
	    if [ -z "$$line" ]; then \
	      grep -h -E '^Error' $$folder/session.log | tail -5; \
	      line="flat-timing $$mode $$corner: no result (exit $$(cat $$folder/status)), log in $$folder/session.log"; \
	    fi; \
	    echo "$$line"; echo "$$line" >> $(FLAT_WORK)/timing/summary.new; \
	    case "$$line" in *", PASS") ;; *) result=FAIL;; esac; \
	  done; done; \
	  mv $(FLAT_WORK)/timing/summary.new $(FLAT_WORK)/timing/summary.txt; \
	  echo "flat-timing: $$result, setup and hold in $(FLAT_MODES) at $(FLAT_CORNERS), reports in $(FLAT_WORK)/timing"; \
	  test $$result = PASS

# the same check with core_clk at 600 ps must fail on setup
flat-timing-bad: $(FLAT_MENDED)
	@$(call flat_inputs,flat-timing-bad,slow)
	@$(call FLAT_STA,timing,func,slow,$(FLAT_WORK)/timing_bad,tests/cases/flat_timing_short_period.sdc)
	@line=$$(grep -h '^flat-timing func slow:' $(FLAT_WORK)/timing_bad/session.log || true); \
	  echo "$${line:-no result, log in $(FLAT_WORK)/timing_bad/session.log}"; \
	  if [ "$$(cat $(FLAT_WORK)/timing_bad/status)" = 1 ] && [[ "$$line" == *"setup -"*", FAIL" ]]; then \
	    echo "flat-timing-bad: PASS, the check fails with the short period"; \
	  else \
	    echo "flat-timing-bad: FAIL, the check did not fail on setup with the short period"; exit 1; \
	  fi

# core_clk insertion and skew over every register and SRAM clock pin, in func at SS
flat-clock: $(FLAT_MENDED)
	@$(call flat_inputs,flat-clock,slow)
	@$(call FLAT_STA,clock,func,slow,$(FLAT_WORK)/clock)
	@cat $(FLAT_WORK)/clock/clock.rpt 2>/dev/null | sed -n '1,/^$$/p' || true
	@grep -h -E '^(share|sinks|path skew|drivers without parasitics|[a-z]+: [0-9]+ s$$|Error)' $(FLAT_WORK)/clock/session.log || true
	@grep -h '^flat-clock:' $(FLAT_WORK)/clock/session.log \
	  || echo "flat-clock: FAIL, no result (exit $$(cat $(FLAT_WORK)/clock/status)), log in $(FLAT_WORK)/clock/session.log"
	@test "$$(cat $(FLAT_WORK)/clock/status)" = 0 && grep -q '^flat-clock: PASS' $(FLAT_WORK)/clock/session.log

# the same check on a top netlist whose clock to one partition passes a chain of extra buffers must fail
flat-clock-bad: $(FLAT_MENDED)
	@$(call flat_inputs,flat-clock-bad,slow)
	@mkdir -p $(FLAT_WORK)/clock_bad
	@python3 scripts/flat_clock_edit.py --netlist $(FLAT_TOP_NETLIST) --case tests/cases/flat_clock_late_partition.txt \
	  --out $(FLAT_WORK)/clock_bad/sgw.v
	@$(call FLAT_STA,clock,func,slow,$(FLAT_WORK)/clock_bad,,$(FLAT_WORK)/clock_bad/sgw.v)
	@sed -n '1,/^$$/p' $(FLAT_WORK)/clock_bad/clock.rpt 2>/dev/null || true
	@grep -h -E '^(share|flat-clock:)' $(FLAT_WORK)/clock_bad/session.log || true
	@if [ "$$(cat $(FLAT_WORK)/clock_bad/status)" = 1 ] && grep -q '^flat-clock: FAIL' $(FLAT_WORK)/clock_bad/session.log; then \
	  echo "flat-clock-bad: PASS, the check fails with the late partition clock"; \
	else \
	  echo "flat-clock-bad: FAIL, the check did not fail with the late partition clock"; exit 1; \
	fi
