# Measurement of the reservation's wait on the RTL, outside sign-off and CI:
# every bench run of the top's design file, with the probe in tests/probes as
# a second top. The summary line gives, over all runs, the longest run of
# cycles in which a reserved line stayed unresolved with a way of its set, a
# slot and, where needed, an entry free (the bound is 64), and the longest
# reservation. A run without its probe line or its bench verdict fails.
probe_dir := build/checks/probe_reserve

.PHONY: probe-reserve

probe-reserve: $(checks_sim)/bench.f tests/probes/tl1_reserve_probe.sv
	@mkdir -p $(probe_dir)
	@cp $(checks_sim)/bench.f $(probe_dir)/probe.f
	@echo $(CURDIR)/tests/probes/tl1_reserve_probe.sv >> $(probe_dir)/probe.f
	@python3 -c "import json; print('\n'.join(json.load(open('$(top_design)'))['bench']['plusargs']))" > $(probe_dir)/runs.txt
	@status=0; wait=0; hold=0; n=0; \
	while read -r args; do \
	  n=$$((n + 1)); \
	  $(call simulate_bench,"tl1_tb tl1_reserve_probe",$(probe_dir)/probe.f,$(probe_dir)/run$$n.log,$$args +period_ns=1.111) > /dev/null; \
	  line=$$(grep '^PROBE reservations' $(probe_dir)/run$$n.log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(probe_dir)/run$$n.log); \
	  echo "$$args: $$verdict; $${line#PROBE }"; \
	  if [ -z "$$line" ] || [ "$$verdict" != "BENCH PASS" ] || [ -s $(probe_dir)/run$$n.log.errors ]; then status=1; continue; fi; \
	  w=$$(echo "$$line" | sed 's/.*with a way free \([0-9]*\) cycles.*/\1/'); \
	  h=$$(echo "$$line" | sed 's/.*longest held \([0-9]*\) cycles.*/\1/'); \
	  [ $$w -gt $$wait ] && wait=$$w; [ $$h -gt $$hold ] && hold=$$h; \
	done < $(probe_dir)/runs.txt; \
	echo "probe over $$n runs: longest wait with a way free $$wait cycles (bound 64), longest reservation $$hold cycles"; \
	[ $$n -gt 0 ] && exit $$status
