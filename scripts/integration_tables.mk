.PHONY: integration-tables integration-tables-check integration-tables-check-bad

INTEGRATION_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
INTEGRATION_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
INTEGRATION_TOP_DEF ?= build/sgw/final/final.def
INTEGRATION_PARTITION_DEF ?= build/sgw_partition/final/final.def
INTEGRATION_TABLES := doc/integration_tables.rst
INTEGRATION_WORK ?= build/integration_tables
# the table that the check compares with
INTEGRATION_REFERENCE ?= $(INTEGRATION_TABLES)
INTEGRATION_BAD_CASE := tests/cases/integration_tables_swapped.sed

INTEGRATION_WRITE = python3 scripts/integration_tables.py --top $(INTEGRATION_TOP_NETLIST) \
  --partition $(INTEGRATION_PARTITION_NETLIST) --top-def $(INTEGRATION_TOP_DEF) \
  --partition-def $(INTEGRATION_PARTITION_DEF) --out $(1)

# chain order and pin order of both levels, from the routed netlists and DEF files
integration-tables:
	@$(call INTEGRATION_WRITE,$(INTEGRATION_TABLES))

integration-tables-check:
	@mkdir -p $(INTEGRATION_WORK)
	@rm -f $(INTEGRATION_WORK)/integration_tables.rst $(INTEGRATION_WORK)/check.diff
	@$(call INTEGRATION_WRITE,$(INTEGRATION_WORK)/integration_tables.rst) \
	  || { echo "integration-tables-check: FAIL, the tables cannot be written from the build"; exit 1; }
	@test -s $(INTEGRATION_REFERENCE) || { echo "integration-tables-check: FAIL, no $(INTEGRATION_REFERENCE)"; exit 1; }
	@if diff -u $(INTEGRATION_REFERENCE) $(INTEGRATION_WORK)/integration_tables.rst > $(INTEGRATION_WORK)/check.diff; then \
	  echo "integration-tables-check: PASS, $(INTEGRATION_REFERENCE) matches the build"; \
	else \
	  head -40 $(INTEGRATION_WORK)/check.diff; \
	  echo "integration-tables-check: FAIL, $(INTEGRATION_REFERENCE) differs from the build in" \
	    "$$(grep -c '^[-+][^-+]' $(INTEGRATION_WORK)/check.diff) lines, run make integration-tables"; \
	  exit 1; \
	fi

# the committed tables with the two partition segments of one chain swapped must fail the check
integration-tables-check-bad:
	@mkdir -p $(INTEGRATION_WORK)/bad
	@sed -f $(INTEGRATION_BAD_CASE) $(INTEGRATION_TABLES) > $(INTEGRATION_WORK)/bad/integration_tables.rst
	@! cmp -s $(INTEGRATION_TABLES) $(INTEGRATION_WORK)/bad/integration_tables.rst \
	  || { echo "integration-tables-check-bad: FAIL, $(INTEGRATION_BAD_CASE) changes nothing in $(INTEGRATION_TABLES)"; exit 1; }
	@status=0; $(MAKE) --no-print-directory integration-tables-check INTEGRATION_WORK=$(INTEGRATION_WORK)/bad/check \
	  INTEGRATION_REFERENCE=$(INTEGRATION_WORK)/bad/integration_tables.rst > $(INTEGRATION_WORK)/bad/check.log 2>&1 || status=$$?; \
	  cat $(INTEGRATION_WORK)/bad/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^integration-tables-check: FAIL, .* differs from the build in 3 lines' $(INTEGRATION_WORK)/bad/check.log \
	    && grep -q '^-.*u_partition4 segment 5 (.*) > negative-level latch .* > u_partition0 segment 5' $(INTEGRATION_WORK)/bad/check.log; then \
	    echo "integration-tables-check-bad: PASS, the check fails on the swapped segments of chain 5"; \
	  else \
	    echo "integration-tables-check-bad: FAIL, the check did not find exactly the swapped segments"; exit 1; \
	  fi
