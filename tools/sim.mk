# ------------------------------------------------------------------------------
# sim.mk
# Simulator commands of the reports
# ------------------------------------------------------------------------------

# $(call sim_netlist,TOP,FILES,PLUSARGS) runs a testbench on a gate-level
# netlist in four states, from unknown, with the kit's cell and macro models
# and no timing. With zero delays a flop behind a deeper branch of the clock
# tree could take its neighbour's new value; the shift simulation compares
# each chain with its length, so such a lost bit shows as a miss.
sim_netlist = $(SIM) -DFUNCTIONAL -nospecify $(SIM_MODELS) $(2) --top $(1) $(3)

# $(call sim_rtl,TOP,FILES,DEFINES) runs a unit testbench on the RTL in four
# states with the kit's models. DEFINES lists macros that the bench reads.
sim_rtl = $(SIM) -DFUNCTIONAL $(SIM_MODELS) $(RTL_FILES) $(2) --top $(1) $(addprefix -D,$(3))

# $(call sim_sources,TOP,FILES,PLUSARGS,DEFINES) runs a testbench on the RTL
# that FILES names, rather than the checkout's own, in four states with the
# kit's models. DEFINES lists macros that the bench reads.
sim_sources = $(SIM) -DFUNCTIONAL $(SIM_MODELS) $(2) --top $(1) $(3) $(addprefix -D,$(4))

# $(call sim_threads,N) holds one run, its build included, to N threads
sim_threads = --threads $(1) --build-threads $(1)

# $(call sim_timed,TOP,FILES,PLUSARGS,DELAYS) runs a bench on a netlist cut,
# with the delays that the bench annotates and the timing checks reported.
# DELAYS picks min or max of the SDF's triples; the simulator takes max
# where it is left out. One thread, since the run gains nothing from more.
sim_timed = $(SIM) $(call sim_threads,1) $(if $(4),-sdf_mtm $(4)) $(2) --top $(1) $(3)

# $(call sim_seed,SEED) seeds the run's own random draws
sim_seed = --seed $(1)

# $(call sim_random_start,SEED,MODULE) starts every instance of MODULE, and
# all below it, from a random two-state value drawn from SEED, and seeds the
# run's own random draws with SEED as well
sim_random_start = --seed $(1) --two-state=random:$(1) --two-state-module $(2)
