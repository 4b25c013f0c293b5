# simulate FILE_LIST LOG VCD PLUSARGS: the testbench in Poppy, four states,
# with a dump of the whole design unless VCD is -
simulate = tools/simulate.sh $(1) $(2) $(3) $(4)

# simulate_bench TOP FILE_LIST LOG PLUSARGS: the same for a testbench of another top, without a dump
simulate_bench = SIM_TOP=$(1) tools/simulate.sh $(2) $(3) - $(4)
