# equivalence of the placed partition, scan stitched, against the RTL
PLACE_EQUIV := build/sgw_partition/equiv_place

equiv-place-partition: build/sgw_partition/equiv/in/ref.v
	@test -s build/sgw_partition/place/sgw_partition.place.v || { echo "error: no placed netlist, run make place-partition"; exit 1; }
	rm -rf $(PLACE_EQUIV)
	mkdir -p $(PLACE_EQUIV)/in
	cp build/sgw_partition/equiv/in/ref.v build/sgw_partition/equiv/in/ref.v.boxes $(PLACE_EQUIV)/in/
	cp -r build/sgw_partition/synth/stages $(PLACE_EQUIV)/in/stages
	python3 tools/remove_ports.py build/sgw_partition/place/sgw_partition.place.v $(PLACE_EQUIV)/in/net.v sgw_partition $(SCAN_OUTPUTS)
	@echo "equivalence of the placed sgw_partition, log in $(PLACE_EQUIV)/equiv.log"
	@cd $$(realpath $(PLACE_EQUIV)) && \
	  SS_LIBS="$(SS_LIBS)" THREADS=$(THREADS) bash $(CURDIR)/$(EQUIV_JOB) sgw_partition clk scan_en > job.yaml && \
	  $(EQUIV_CMD) job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	@tail -5 $(PLACE_EQUIV)/equiv.log

# constraints and taps of each level before routing
early-partition:
	signoff run signoff/sgw_partition.toml --early build/sgw_partition/place/sgw_partition.place.def --out build/signoff/early_partition

early-top: build/sgw/synth/sgw.v
	signoff run signoff/sgw.toml --early build/sgw/synth/sgw.v --out build/signoff/early_top

# the sign-off command's function checks, with mutants and, since RTL freeze, coverage, at each level
function-partition:
	signoff run signoff/sgw_partition.toml --only lock,design,bench,mutants,coverage --out build/signoff/function_partition

function-top:
	signoff run signoff/sgw.toml --only lock,design,bench,mutants,coverage --out build/signoff/function_top

# views of the placed partition through a trial clock tree, for an early look at the top without routing
views-placed-partition:
	$(MAKE) --no-print-directory views-partition VIEW_SOURCE=tree

# every level to GDS, the whole sign-off of each with its figures recorded in runs/signoff.csv, and the project's
# own checks. Every step runs, and the target fails at the end if any step failed.
SIGNOFF_JOBS ?= 10
OWN_CHECKS := reset-sim scan-shift scan-capture throughput-entries mbist-netlist idle-power cell-shares ir-scaled scan-clocks-top \
  flat-clock flat-timing drc-sram-pins abstract-check integration-tables-check

signoff:
	@status=0; \
	  $(MAKE) --no-print-directory place-partition final-partition || status=1; \
	  signoff run signoff/sgw_partition.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/sgw_partition || status=1; \
	  $(MAKE) --no-print-directory views-partition final-top || status=1; \
	  signoff run signoff/sgw.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/sgw || status=1; \
	  $(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	  echo "make signoff: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	  exit $$status

.PHONY: equiv-place-partition early-partition early-top function-partition function-top views-placed-partition signoff ci

# continuous integration: every step runs, and the summary counts them
CI_STEPS := function-partition function-top place-partition equiv-place-partition early-partition views-placed-partition \
  early-top check-floorplan check-floorplan-bad reset-sim reset-sim-bad drc-sram-pins-bad

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	  for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	      result=PASS; passed=$$((passed + 1)); \
	    else \
	      result=FAIL; failed=$$((failed + 1)); tail -25 build/ci/$$step.log; \
	    fi; \
	    echo "ci: $$result $$step ($$(( $$(date +%s) - start )) s)"; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0
