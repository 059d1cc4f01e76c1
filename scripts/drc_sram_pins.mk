.PHONY: drc-sram-pins drc-sram-pins-bad

PYTHON_EXE ?= /opt/eda/bin/python
DRC_SRAM_PINS_GDS ?= build/sgw/final/final.gds
DRC_SRAM_PINS = FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/drc_sram_pins.py --threads 4

# the deck's M4.W.3 on the top, with the LEF pins of the SRAMs inside the partitions drawn in
drc-sram-pins:
	@test -s $(DRC_SRAM_PINS_GDS) || { echo "drc-sram-pins: FAIL, no $(DRC_SRAM_PINS_GDS), run make final-top"; exit 1; }
	@$(DRC_SRAM_PINS) --gds $(DRC_SRAM_PINS_GDS) --out build/drc_sram_pins/top

# a small layout with one via plate on an SRAM's VDD stripe and one off its pins, only the second may be flagged
drc-sram-pins-bad:
	@mkdir -p build/drc_sram_pins
	@status=0; $(DRC_SRAM_PINS) --gds tests/cases/drc_sram_pins_bad.gds --srams 1 --out build/drc_sram_pins/bad \
	  > build/drc_sram_pins/bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^drc-sram-pins: FAIL, 2 M4.W.3 markers .* (4 without them)' build/drc_sram_pins/bad.log; then \
	    echo "drc-sram-pins-bad: PASS, the check fails on the plate off the SRAM's pins (2 markers) and clears the one on its VDD stripe"; \
	  else \
	    cat build/drc_sram_pins/bad.log; \
	    echo "drc-sram-pins-bad: FAIL, the check did not flag exactly the plate off the SRAM's pins"; exit 1; \
	  fi
