SYNTHESIZER = gatesyn
PLACER = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# synthesis from the flow's variables, by tools/synth.tcl
SYNTH_RUN = $(SYNTHESIZER) tools/synth.tcl

# one layout stage: a plain OpenROAD script, with the thread count of the flow
PNR_RUN = $(PLACER) -no_init -no_splash -threads $(THREADS) -exit

# the router's timer with the kit's cell delays alone, for figures that another timer must give again
export PNR_KIT_DELAYS = tools/kit_delays.tcl

# equivalence of the last netlist of the placement flow against the RTL
EQUIV_RUN = tools/eqcheck/run
EQUIV_INPUTS = $(wildcard tools/eqcheck/*)

# equivalence of one unit's synthesis with its release 1.4 source, registers paired by name
EQUIV_UNIT_RUN = tools/eqcheck/unit_run

# equivalence of a mutant's netlist with the RTL at the level's ports from the reset, its registers free
EQUIV_MUTANT_RUN = EQUIV_JOB_TEMPLATE=tools/eqcheck/mutant_job.yaml.in $(EQUIV_RUN)

# a difference at an output port in the run log of the folder $(1), as an extended regular expression
EQUIV_PORT_DIFFERENCE = Found difference for PO: [^ ]+
EQUIV_LOG = $(1)/run.log

# clock tree limits, and where a level gives one the longest wire between two of the tree's cells, which the
# tree builder takes as its own options
PNR_CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -clone_clock_gates \
    $(if $(CTS_BUFFER_DISTANCE),-distance_between_buffers $(CTS_BUFFER_DISTANCE))

# four-state simulation of the file list $(1) with the bench $(2)
SIM_RUN = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)

# netlists run with the cells' timing paths and checks off
SIM_NETLIST_ARGS = -nospecify

# a failed assertion of the source file $(1) in a simulation log, as an extended regular expression
SIM_ASSERTION_FAILED = $(1):[0-9]+: \[ProcAssertFail\]

# the design tools, installed with the machine
DESIGN_TOOLS = $(SYNTHESIZER) $(PLACER) $(SIMULATOR) $(EQUIVALENCE) openroad signoff

.PHONY: tools-present
tools-present:
	@for command in $(DESIGN_TOOLS); do \
	    command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done
