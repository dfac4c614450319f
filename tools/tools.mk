# ============================================================================
# tools.mk  Commands of the team's tools
# ============================================================================

# Every run is held to four threads, because the machine is shared.

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------

# Words: LEVEL FOLDER, writing FOLDER/synth.v and FOLDER/synth/
SYNTHESIS = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route: laypnr, with OpenROAD's commands
# ----------------------------------------------------------------------------

# Words: SCRIPT
LAYOUT = laypnr -no_init -no_splash -threads 4 -exit

# ----------------------------------------------------------------------------
# Simulation: Poppy
# ----------------------------------------------------------------------------

# Words: poppy's own sim words, such as -f LIST --top BENCH
SIMULATION = poppy sim

# Words: as above, for a netlist with the kit's cell models, timed by none
# of their specify blocks
SIMULATION_NETLIST = poppy sim --threads 4 -nospecify

# ----------------------------------------------------------------------------
# Equivalence: eqcheck
# ----------------------------------------------------------------------------

# Words: LEVEL NETLIST SYNTHESIS_FOLDER FOLDER
EQUIVALENCE = tools/equiv.sh
