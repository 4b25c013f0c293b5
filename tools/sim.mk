# simulate FILE_LIST LOG VCD PLUSARGS: the testbench in Poppy, four states,
# with a dump of the whole design unless VCD is -
simulate = tools/simulate.sh $(1) $(2) $(3) $(4)
