.PHONY: drc-sram-pins drc-sram-pins-bad drc-signoff-markers drc-signoff-markers-bad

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

DRC_SIGNOFF_FOLDER ?= build/signoff/sgw/drc

# the sign-off run's own M4.W.3 markers on the top, each placed against the SRAM supply stripes
drc-signoff-markers:
	@test -d $(DRC_SIGNOFF_FOLDER) || { echo "drc-signoff-markers: FAIL, no $(DRC_SIGNOFF_FOLDER), run the top's sign-off"; exit 1; }
	@test -s $(DRC_SRAM_PINS_GDS) || { echo "drc-signoff-markers: FAIL, no $(DRC_SRAM_PINS_GDS), run make final-top"; exit 1; }
	@$(DRC_SRAM_PINS) --gds $(DRC_SRAM_PINS_GDS) --signoff-markers $(DRC_SIGNOFF_FOLDER)

# a window report and listing with one marker on the SRAM's VDD stripe and one off its pins
drc-signoff-markers-bad:
	@mkdir -p build/drc_sram_pins
	@status=0; $(DRC_SRAM_PINS) --gds tests/cases/drc_sram_pins_bad.gds --srams 1 --signoff-markers tests/cases/drc_signoff_markers_bad \
	  > build/drc_sram_pins/signoff_bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^drc-signoff-markers: FAIL, 2 M4.W.3 markers in the windows (1 reports read), 1 on the stripes and 1 off (.*); 2 in .*violations.txt, 1 on the stripes and 1 off$$' build/drc_sram_pins/signoff_bad.log \
	    && grep -q '^  off (35.000, 49.088) u_partition0 - -$$' build/drc_sram_pins/signoff_bad.log; then \
	    echo "drc-signoff-markers-bad: PASS, the check fails on the marker off the SRAM's pins and places the one on its VDD stripe"; \
	  else \
	    cat build/drc_sram_pins/signoff_bad.log; \
	    echo "drc-signoff-markers-bad: FAIL, the check did not find exactly one marker off the SRAM's pins"; exit 1; \
	  fi
