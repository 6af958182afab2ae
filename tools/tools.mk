# ===========================================================================
# tools.mk : command lines of the synthesis, layout and check tools
# ===========================================================================

THREADS ?= 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH        = gatesyn tools/synth.tcl

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

PNR          = laypnr -no_splash -threads $(THREADS) -exit
PNR_LOG      = -log

# Repair on routed wires by the router's own command
ROUTED_REPAIR = tools/routed_repair.tcl

# The router streams the GDS itself, with the kit's cell layouts
STREAM       = tools/stream.tcl
STREAM_RUN   = $(PNR) $(STREAM)

# ---------------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------------

SIM          = poppy sim
EQUIV        = eqcheck --config
