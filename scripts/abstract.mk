.PHONY: abstract-check abstract-check-bad abstract-timing abstract-timing-bad abstract-lef abstract-lef-bad \
  abstract-flat abstract-flat-bad

ABSTRACT_WORK := build/abstract
ABSTRACT_LEVELS := sgw_partition sgw
ABSTRACT_JOBS := 3
ABSTRACT_TIME_LIMIT := 1800
# a view may read at most this much more slack than its block (ps), and at most this much less
ABSTRACT_OPTIMISM := 5
ABSTRACT_PESSIMISM := 10
ABSTRACT_TOLERANCE = --optimism $(ABSTRACT_OPTIMISM) --pessimism $(ABSTRACT_PESSIMISM)

ABSTRACT_MODES := func shift capture

# ports whose paths all carry set_max_delay -ignore_clock_latency, which no timing model can hold, in each mode
ABSTRACT_EXEMPT_sgw_partition_func := partition_id[*]
ABSTRACT_EXEMPT_sgw_partition_shift := partition_id[*]
ABSTRACT_EXEMPT_sgw_partition_capture := partition_id[*]
ABSTRACT_EXEMPT_sgw_func := core_rst_n reg_rst_n scan_out[*]
ABSTRACT_EXEMPT_sgw_shift :=
ABSTRACT_EXEMPT_sgw_capture :=

# each level's routed netlist, the parasitics that its views were written from, its GDS and views. The partition has
# one view a corner for every mode, the top one a mode and corner.
ABSTRACT_NETLIST_sgw_partition := $(PARTITION_RESULTS)/6_final.v
ABSTRACT_SPEF_sgw_partition := $(VIEW_SPEF_route)
ABSTRACT_GDS_sgw_partition := $(BACKEND_FINAL)/final.gds
ABSTRACT_VIEWS_sgw_partition := $(PARTITION_VIEWS)
ABSTRACT_NETLIST_sgw := $(TOP_FINAL_RESULTS)/6_final.v
ABSTRACT_SPEF_sgw := $(TOP_VIEW_SPEF)
ABSTRACT_GDS_sgw := $(TOP_FINAL)/final.gds
ABSTRACT_VIEWS_sgw := $(TOP_VIEWS)
abstract_view_sgw_partition = $(PARTITION_VIEWS)/sgw_partition_$(2).lib
abstract_view_sgw = $(TOP_VIEWS)/$(call top_view_name,$(1),$(2)).lib
# $(1) level, $(2) mode, $(3) corner
abstract_view = $(call abstract_view_$(1),$(2),$(3))
# the cell libraries of a mode: scan_mode is held high in shift and capture, which needs the clock gates mended
abstract_cell_libs = $(if $(filter func,$(1)),$(VIEW_LIBS_$(2)),$(MENDED_LIBS_$(2)))

# one session of port slacks: $(1) level, $(2) corner, $(3) netlist, $(4) module, $(5) SPEF, $(6) view, $(7) output,
# $(8) mode. The top's own timing reads the partitions by their views at the corner, as the top flow does.
ABSTRACT_PORTS = @mkdir -p $(dir $(strip $(7))) && ABSTRACT_LIBS='$(call abstract_cell_libs,$(8),$(2)) \
  $(if $(filter sgw,$(1)),$(PARTITION_VIEWS)/sgw_partition_$(2).lib) $(strip $(6))' ABSTRACT_NETLISTS='$(3)' \
  ABSTRACT_TOP=$(4) ABSTRACT_SPEF='$(5)' ABSTRACT_SDC=constraints/$(1)_$(8).sdc ABSTRACT_OUT=$(strip $(7)) \
  timeout $(ABSTRACT_TIME_LIMIT) sta -no_init -no_splash -threads 1 -exit scripts/abstract_ports.tcl \
  > $(patsubst %.txt,%.log,$(strip $(7))) 2>&1 || { tail -5 $(patsubst %.txt,%.log,$(strip $(7))); \
  echo "abstract-timing: FAIL, no port slacks in $(strip $(7))"; rm -f $(strip $(7)); exit 1; }

define abstract_shell
$(ABSTRACT_WORK)/$(1)_shell.v: $(ABSTRACT_NETLIST_$(1)) FORCE
	@mkdir -p $$(@D)
	@python3 scripts/abstract_shell.py --netlist $(ABSTRACT_NETLIST_$(1)) --module $(1) --out $$@ > /dev/null
endef
$(foreach level,$(ABSTRACT_LEVELS),$(eval $(call abstract_shell,$(level))))

# $(1) level, $(2) mode, $(3) corner
define abstract_sessions
$(ABSTRACT_WORK)/$(1)_$(2)_$(3)_block.txt: $(ABSTRACT_NETLIST_$(1)) $(ABSTRACT_SPEF_$(1)) \
  $(filter $(MENDED_LIBERTY)/%,$(call abstract_cell_libs,$(2),$(3))) FORCE
	$(call ABSTRACT_PORTS,$(1),$(3),$(ABSTRACT_NETLIST_$(1)),$(1),$(ABSTRACT_SPEF_$(1)),,\
	  $(ABSTRACT_WORK)/$(1)_$(2)_$(3)_block.txt,$(2))

$(ABSTRACT_WORK)/$(1)_$(2)_$(3)_view.txt: $(ABSTRACT_WORK)/$(1)_shell.v $(call abstract_view,$(1),$(2),$(3)) \
  $(filter $(MENDED_LIBERTY)/%,$(call abstract_cell_libs,$(2),$(3))) FORCE
	$(call ABSTRACT_PORTS,$(1),$(3),$(ABSTRACT_WORK)/$(1)_shell.v,$(1)_shell,,$(call abstract_view,$(1),$(2),$(3)),\
	  $(ABSTRACT_WORK)/$(1)_$(2)_$(3)_view.txt,$(2))
endef
$(foreach level,$(ABSTRACT_LEVELS),$(foreach mode,$(ABSTRACT_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call abstract_sessions,$(level),$(mode),$(corner))))))

# boundary timing of each view against its routed block, in every mode at every corner
ABSTRACT_CASES := $(foreach level,$(ABSTRACT_LEVELS),$(foreach mode,$(ABSTRACT_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(level)_$(mode)_$(corner))))
ABSTRACT_TIMING_FILES := $(foreach case,$(ABSTRACT_CASES),$(ABSTRACT_WORK)/$(case)_block.txt $(ABSTRACT_WORK)/$(case)_view.txt)

# $(1) level, $(2) mode, $(3) corner, $(4) label, $(5) view's slacks, $(6) block's slacks
ABSTRACT_COMPARE = python3 scripts/abstract_compare.py --label "$(strip $(4))" $(ABSTRACT_TOLERANCE) \
  --view $(strip $(5)) --block $(strip $(6)) --exempt '$(ABSTRACT_EXEMPT_$(1)_$(2))'

abstract-timing: $(PARTITION_VIEW_FILES) $(TOP_VIEW_FILES)
	@for file in $(foreach level,$(ABSTRACT_LEVELS),$(ABSTRACT_NETLIST_$(level)) $(ABSTRACT_SPEF_$(level))); do \
	  test -s $$file || { echo "abstract-timing: FAIL, no $$file"; exit 1; }; done
	@$(MAKE) --no-print-directory -j$(ABSTRACT_JOBS) $(ABSTRACT_TIMING_FILES)
	@result=PASS; \
	  $(foreach level,$(ABSTRACT_LEVELS),$(foreach mode,$(ABSTRACT_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call ABSTRACT_COMPARE,$(level),$(mode),$(corner),abstract-timing $(level) $(mode) $(corner),\
	    $(ABSTRACT_WORK)/$(level)_$(mode)_$(corner)_view.txt,$(ABSTRACT_WORK)/$(level)_$(mode)_$(corner)_block.txt) \
	    || result=FAIL;))) \
	  echo "abstract-timing: $$result, $(ABSTRACT_LEVELS) in $(ABSTRACT_MODES) at $(VIEW_CORNERS)"; test $$result = PASS

# the same comparison must fail on the partition's slow view with one output's clock to output arcs 10% faster, and
# in capture on that view without the scan_en pin's setup and hold arcs
ABSTRACT_BAD_PIN := eu_desc_ready
abstract-timing-bad: $(ABSTRACT_WORK)/sgw_partition_shell.v $(PARTITION_VIEWS)/sgw_partition_slow.lib
	@mkdir -p $(ABSTRACT_WORK)/bad
	@python3 scripts/abstract_edit.py lib-scale --pin $(ABSTRACT_BAD_PIN) --factor 0.9 \
	  --input $(PARTITION_VIEWS)/sgw_partition_slow.lib --out $(ABSTRACT_WORK)/bad/sgw_partition_slow.lib
	@python3 scripts/abstract_edit.py lib-unclock --pin scan_en \
	  --input $(PARTITION_VIEWS)/sgw_partition_slow.lib --out $(ABSTRACT_WORK)/bad/sgw_partition_capture_slow.lib
	@$(MAKE) --no-print-directory $(ABSTRACT_WORK)/sgw_partition_func_slow_block.txt \
	  $(ABSTRACT_WORK)/sgw_partition_capture_slow_block.txt
	$(call ABSTRACT_PORTS,sgw_partition,slow,$(ABSTRACT_WORK)/sgw_partition_shell.v,sgw_partition_shell,,\
	  $(ABSTRACT_WORK)/bad/sgw_partition_slow.lib,$(ABSTRACT_WORK)/bad/sgw_partition_func_slow_view.txt,func)
	$(call ABSTRACT_PORTS,sgw_partition,slow,$(ABSTRACT_WORK)/sgw_partition_shell.v,sgw_partition_shell,,\
	  $(ABSTRACT_WORK)/bad/sgw_partition_capture_slow.lib,$(ABSTRACT_WORK)/bad/sgw_partition_capture_slow_view.txt,capture)
	@status=0; $(call ABSTRACT_COMPARE,sgw_partition,func,slow,abstract-timing-bad,\
	  $(ABSTRACT_WORK)/bad/sgw_partition_func_slow_view.txt,$(ABSTRACT_WORK)/sgw_partition_func_slow_block.txt) \
	  > $(ABSTRACT_WORK)/bad/timing.log || status=$$?; \
	  cat $(ABSTRACT_WORK)/bad/timing.log; \
	  if [ $$status = 1 ] && grep -q '^abstract-timing-bad: $(ABSTRACT_BAD_PIN) setup: .*(+' $(ABSTRACT_WORK)/bad/timing.log; then \
	    echo "abstract-timing-bad: PASS, the scaled arc fails"; \
	  else echo "abstract-timing-bad: FAIL, the scaled arc was not found"; exit 1; fi
	@status=0; $(call ABSTRACT_COMPARE,sgw_partition,capture,slow,abstract-timing-bad capture,\
	  $(ABSTRACT_WORK)/bad/sgw_partition_capture_slow_view.txt,$(ABSTRACT_WORK)/sgw_partition_capture_slow_block.txt) \
	  > $(ABSTRACT_WORK)/bad/timing_capture.log || status=$$?; \
	  cat $(ABSTRACT_WORK)/bad/timing_capture.log; \
	  if [ $$status = 1 ] && grep -q '^abstract-timing-bad capture: scan_en setup: view INF, block ' \
	    $(ABSTRACT_WORK)/bad/timing_capture.log; then \
	    echo "abstract-timing-bad: PASS, the view without the scan_en arcs fails in capture"; \
	  else echo "abstract-timing-bad: FAIL, the missing scan_en arcs were not found in capture"; exit 1; fi

# each LEF abstract against its GDS: size, pins and their shapes, obstructions
abstract-lef: $(PARTITION_VIEWS)/sgw_partition.lef $(TOP_VIEWS)/sgw.lef
	@result=PASS; \
	  $(foreach level,$(ABSTRACT_LEVELS),\
	  $(PYTHON_EXE) scripts/abstract_lef.py --label "abstract-lef $(level)" \
	    --lef $(ABSTRACT_VIEWS_$(level))/$(level).lef --gds $(ABSTRACT_GDS_$(level)) || result=FAIL;) \
	  echo "abstract-lef: $$result, $(ABSTRACT_LEVELS)"; test $$result = PASS

# the same check must fail on the partition's LEF with one pin moved by half a micron and another taken out
abstract-lef-bad: $(PARTITION_VIEWS)/sgw_partition.lef
	@mkdir -p $(ABSTRACT_WORK)/bad
	@python3 scripts/abstract_edit.py lef-move --pin busy --dx 0.5 \
	  --input $(PARTITION_VIEWS)/sgw_partition.lef --out $(ABSTRACT_WORK)/bad/moved.lef
	@python3 scripts/abstract_edit.py lef-remove --pin eu_sb_busy \
	  --input $(ABSTRACT_WORK)/bad/moved.lef --out $(ABSTRACT_WORK)/bad/sgw_partition.lef
	@status=0; $(PYTHON_EXE) scripts/abstract_lef.py --label "abstract-lef-bad" --lef $(ABSTRACT_WORK)/bad/sgw_partition.lef \
	  --gds $(ABSTRACT_GDS_sgw_partition) > $(ABSTRACT_WORK)/bad/lef.log || status=$$?; \
	  cat $(ABSTRACT_WORK)/bad/lef.log; \
	  if [ $$status = 1 ] && grep -q 'pin busy: M5 .* has no pin shape' $(ABSTRACT_WORK)/bad/lef.log \
	    && grep -q 'label eu_sb_busy in the GDS names no LEF pin' $(ABSTRACT_WORK)/bad/lef.log; then \
	    echo "abstract-lef-bad: PASS, the moved and the missing pin fail"; \
	  else echo "abstract-lef-bad: FAIL, the moved or the missing pin was not found"; exit 1; fi

# the top with the partitions by their views against flat timing, per group of partition pins and of top ports, in
# every mode at the flat corners. Port budgets count from the clock edge on both sides. $(1) side, $(2) corner,
# $(3) partition view, $(4) folder, $(5) label, $(6) mode
ABSTRACT_FLAT = mkdir -p $(strip $(4)) && rm -f $(strip $(4))/$(1).txt && FLAT_LIBS='$(FLAT_LIBS_$(2))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) FLAT_SDC=constraints/sgw_$(6).sdc \
  FLAT_OVERLAY= FLAT_CLOCKS=propagated FLAT_BARE_LIMIT=$(FLAT_BARE_LIMIT) FLAT_MODE=$(6) FLAT_CORNER=$(2) \
  FLAT_OUT=$(strip $(4)) ABSTRACT_SIDE=$(1) ABSTRACT_PARTITION_VIEW=$(strip $(3)) ABSTRACT_OUT=$(strip $(4))/$(1).txt \
  timeout $(FLAT_TIME_LIMIT) sta -no_init -no_splash -threads $(if $(filter flat,$(1)),$(FLAT_THREADS),1) -exit \
  scripts/abstract_flat.tcl > $(strip $(4))/$(1).log 2>&1 \
  || { tail -5 $(strip $(4))/$(1).log; echo "$(5): FAIL, no groups from $(strip $(4))/$(1).log"; exit 1; }

# both sides of a corner side by side: $(1) corner, $(2) partition view, $(3) folder, $(4) label, $(5) mode
abstract_flat_pair = { ( $(call ABSTRACT_FLAT,flat,$(1),,$(3),$(4),$(5)) ) & flat=$$!; \
  ( $(call ABSTRACT_FLAT,views,$(1),$(2),$(3),$(4),$(5)) ); views=$$?; wait $$flat && test $$views = 0; }

abstract-flat: $(FLAT_MENDED) $(FLAT_CORNERS:%=$(PARTITION_VIEWS)/sgw_partition_%.lib)
	@$(call flat_inputs,abstract-flat,$(FLAT_CORNERS))
	@$(foreach mode,$(ABSTRACT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call abstract_flat_pair,$(corner),$(PARTITION_VIEWS)/sgw_partition_$(corner).lib,\
	  $(ABSTRACT_WORK)/flat_$(mode)_$(corner),abstract-flat,$(mode)) || exit 1;))
	@result=PASS; \
	  $(foreach mode,$(ABSTRACT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  python3 scripts/abstract_compare.py --label "abstract-flat $(mode) $(corner)" $(ABSTRACT_TOLERANCE) \
	    --items groups --view $(ABSTRACT_WORK)/flat_$(mode)_$(corner)/views.txt \
	    --block $(ABSTRACT_WORK)/flat_$(mode)_$(corner)/flat.txt || result=FAIL;)) \
	  echo "abstract-flat: $$result, $(ABSTRACT_MODES) at $(FLAT_CORNERS)"; test $$result = PASS

# the same check must fail at the slow corner with the partitions by their fast view
abstract-flat-bad: $(FLAT_MENDED) $(PARTITION_VIEWS)/sgw_partition_fast.lib
	@$(call flat_inputs,abstract-flat-bad,slow)
	@$(call abstract_flat_pair,slow,$(PARTITION_VIEWS)/sgw_partition_fast.lib,$(ABSTRACT_WORK)/bad/flat_slow,\
	  abstract-flat-bad,func)
	@status=0; python3 scripts/abstract_compare.py --label "abstract-flat-bad" $(ABSTRACT_TOLERANCE) --items groups \
	  --view $(ABSTRACT_WORK)/bad/flat_slow/views.txt --block $(ABSTRACT_WORK)/bad/flat_slow/flat.txt \
	  > $(ABSTRACT_WORK)/bad/flat.log || status=$$?; \
	  cat $(ABSTRACT_WORK)/bad/flat.log; \
	  if [ $$status = 1 ] && grep -q '^abstract-flat-bad: partition_.* (' $(ABSTRACT_WORK)/bad/flat.log; then \
	    echo "abstract-flat-bad: PASS, the fast view at the slow corner fails"; \
	  else echo "abstract-flat-bad: FAIL, the fast view at the slow corner was not found"; exit 1; fi

abstract-check:
	@status=0; for step in abstract-lef abstract-timing abstract-flat; do \
	  $(MAKE) --no-print-directory $$step || status=1; done; \
	  if [ $$status = 0 ]; then echo "abstract-check: PASS"; else echo "abstract-check: FAIL"; fi; exit $$status

abstract-check-bad:
	@status=0; for step in abstract-lef-bad abstract-timing-bad abstract-flat-bad; do \
	  $(MAKE) --no-print-directory $$step || status=1; done; \
	  if [ $$status = 0 ]; then echo "abstract-check-bad: PASS, every bad view fails"; \
	  else echo "abstract-check-bad: FAIL"; fi; exit $$status
