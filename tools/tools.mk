# TOOLS
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# THREAD PINS
SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 8

# SYNTHESIS
# Run from the checkout's root with the SYNTH_* variables exported by the caller.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# EQUIVALENCE
# tools/equiv.sh LEVEL NETLIST CLOCKS, with the SYNTH_* variables of the level exported.
EQUIV_SCRIPT = tools/equiv.sh
EQUIV_RUN    = EQUIV=$(EQUIV) SYNTH=$(SYNTH) EQUIV_THREADS=$(EQUIV_THREADS) bash $(EQUIV_SCRIPT)

# The equivalence targets under the checker's own name
eqcheck-%: equiv-% ;

# SIMULATION
# tools/sim.sh --top TOP --files LIST --log FILE [--netlist] [--define NAME] [--timescale U/P]
# [--seed N] [--time-limit S] [+PLUSARG ...]; exits 0 only when the run ends without an error.
SIM_SCRIPT = tools/sim.sh
SIM_RUN    = SIM=$(SIM) SIM_THREADS=$(SIM_THREADS) bash $(SIM_SCRIPT)
