GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_ENV = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SS_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=$(SIGNOFF_HOME)

# equivalence reference: scan outputs are left out, since the stitched netlist drives them
REF_CMD = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) \
  $(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(4)) \
  --findings $(2).findings --threads $(THREADS) -o $(2) $(5)
EQUIV_JOB := tools/eqcheck_job.sh
EQUIV_CMD = $(EQCHECK) --config

# place and route
ORFS_CMD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
ROUTER_CMD = $(LAYPNR) -no_init -threads $(THREADS) -exit
# the router's own settings for the sessions that write the top's timing views
VIEW_TIMER_HOOK := tools/hooks/views_timer.tcl

# simulation
POPPY_CMD = $(POPPY) sim
# simulation with the kit's cell models and their timing left out: $(1) top, $(2) file list, $(3) seed
SIM_CMD = $(POPPY_CMD) -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --seed $(3) --top $(1) -f $(2)
