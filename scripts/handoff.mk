# hand-off views of the final databases, read back in fresh sessions
handoff := build/handoff
handoff_corners := slow typical fast
spef_slow := SS
spef_typical := TT
spef_fast := FF
handoff_libs_slow = $(slow_libs)
handoff_libs_typical = $(typical_libs)
handoff_libs_fast = $(fast_libs)
handoff_modes := func shift

# The model is held to the routed block's own port slacks within this many
# ps. The load is the SDC's set_load and the derates its cell derates, which
# the model session sets itself because it reads no SDC.
handoff_tolerance_ps := 5
handoff_load_ff := 5
handoff_derate := 0.95 1.05

# the Makefile sets its own paths after this file is read
handoff_db = build/$(1)/orfs/results/asap7/$(1)/base/7_eco.odb
handoff_top_libs = $(handoff_libs_$(1)) build/tl1_bank_group/views/tl1_bank_group_$(1).lib

# The top's views come from the database of the top named by top_signoff,
# which the own checks set.
handoff_top_db_tl1_top := $(call handoff_db,tl1_top)
handoff_top_db := $(or $(handoff_top_db_$(top_signoff)),build/$(top_signoff)/no_database)
handoff_db_tl1_top := $(handoff_top_db)
handoff_db_tl1_bank_group := $(call handoff_db,tl1_bank_group)

# The top's views depend on this file, which changes only with top_signoff,
# so that views of the other top are never taken as up to date.
handoff_top_name := $(handoff)/top_signoff
handoff_name_tl1_top := $(handoff_top_name)

.PHONY: handoff-top-name
$(handoff_top_name): handoff-top-name
	@mkdir -p $(handoff)
	@echo $(top_signoff) | cmp -s - $@ || echo $(top_signoff) > $@

handoff_views := $(addprefix $(handoff)/,tl1_top.gds tl1_bank_group.gds tl1_top.lef tl1_bank_group.lef \
  tl1_top.v tl1_top.pg.v tl1_bank_group.v tl1_bank_group.pg.v \
  $(foreach corner,$(handoff_corners),tl1_top_$(corner).lib tl1_bank_group_$(corner).lib \
    tl1_top_$(corner).spef tl1_bank_group_$(corner).spef) \
  $(foreach mode,$(handoff_modes),tl1_top_$(mode).sdc))

.PHONY: handoff handoff-views handoff-check handoff-bad
handoff: handoff-check

handoff-views: $(handoff_views)
	@cd $(handoff) && sha256sum $(notdir $(handoff_views)) > manifest.sha256
	@echo "hand-off views: $(words $(handoff_views)) files in $(handoff)"

# GDS: the top's copy of the partition is checked against the partition's own file
$(handoff)/tl1_top.gds: build/$(top_signoff)/final.gds build/tl1_bank_group/final.gds scripts/handoff/gds.py $(handoff_top_name)
	@mkdir -p $(handoff)/logs
	$(PYTHON_EXE) scripts/handoff/gds.py --top build/$(top_signoff)/final.gds --partition build/tl1_bank_group/final.gds \
	  --out $(handoff)/new.gds > $(handoff)/logs/gds.log 2>&1 || { cat $(handoff)/logs/gds.log; exit 1; }
	@tail -n 1 $(handoff)/logs/gds.log
	@mv $(handoff)/new.gds $@

$(handoff)/tl1_bank_group.gds: build/tl1_bank_group/final.gds
	@mkdir -p $(handoff)
	$(call publish,$<,$@)

# abstracts
$(handoff)/tl1_top.lef: $(handoff_top_db) scripts/handoff/abstract.tcl $(handoff_top_name)
	@mkdir -p $(handoff)/logs
	HANDOFF_DB=$(handoff_top_db) HANDOFF_LEF=$@ HANDOFF_PINS=$(handoff)/tl1_top.pins.tsv \
	  $(PNR_EXE) -exit -no_init scripts/handoff/abstract.tcl > $(handoff)/logs/abstract.log 2>&1 || \
	  { tail -n 5 $(handoff)/logs/abstract.log; rm -f $@; exit 1; }
	@grep '^abstract:' $(handoff)/logs/abstract.log

$(handoff)/tl1_bank_group.lef: build/tl1_bank_group/views/tl1_bank_group.lef
	@mkdir -p $(handoff)
	$(call publish,$<,$@)

# netlists with and without supply pins
define handoff_netlist
$(handoff)/$(1).v $(handoff)/$(1).pg.v &: $(handoff_db_$(1)) scripts/handoff/netlist.tcl $(handoff_name_$(1))
	@mkdir -p $(handoff)/logs
	HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_OUT=$(handoff) $(PNR_EXE) -exit -no_init scripts/handoff/netlist.tcl \
	  > $(handoff)/logs/$(1)_netlist.log 2>&1 || { tail -n 5 $(handoff)/logs/$(1)_netlist.log; exit 1; }
endef
$(foreach level,tl1_top tl1_bank_group,$(eval $(call handoff_netlist,$(level))))

# Parasitics are sign-off's, which it extracted from the same layout; a
# sign-off run on another layout would leave them stale, so the DEFs must match.
# handoff_spef LEVEL RUN CORNER: RUN is the sign-off run of the level's layout
define handoff_spef
$(handoff)/$(1)_$(3).spef: build/signoff/$(2)/parasitics/$(spef_$(3)).spef build/$(2)/final.def build/signoff/$(2)/layout/final.def \
  $(handoff_name_$(1))
	@mkdir -p $(handoff)
	@cmp -s build/$(2)/final.def build/signoff/$(2)/layout/final.def || \
	  { echo "spef FAIL: sign-off's layout of $(2) is not build/$(2)/final.def"; exit 1; }
	$$(call publish,$$<,$$@)
endef
$(foreach corner,$(handoff_corners),$(eval $(call handoff_spef,tl1_top,$(top_signoff),$(corner))))
$(foreach corner,$(handoff_corners),$(eval $(call handoff_spef,tl1_bank_group,tl1_bank_group,$(corner))))

$(handoff)/tl1_bank_group_%.lib: build/tl1_bank_group/views/tl1_bank_group_%.lib
	@mkdir -p $(handoff)
	$(call publish,$<,$@)

# Each corner's model is written in a session with that corner alone, from
# the SDC without driving cells, and the same session then times every port
# of the routed block for the read-back.
$(handoff)/tl1_top_%.lib: $(handoff_top_db) $(handoff)/tl1_top_%.spef build/tl1_bank_group/views/tl1_bank_group_%.lib \
  constraints/tl1_top.sdc scripts/handoff/timing_model.tcl scripts/handoff/port_clocks.tcl
	@mkdir -p $(handoff)/logs $(handoff)/ports
	FLOW_HOME=$(FLOW_HOME) HANDOFF_DB=$(handoff_top_db) HANDOFF_LIBS='$(call handoff_top_libs,$*)' \
	  HANDOFF_SPEF=$(handoff)/tl1_top_$*.spef HANDOFF_SDC=constraints/tl1_top.sdc HANDOFF_CORNER=$* \
	  HANDOFF_OUT=$(handoff)/ports $(PNR_EXE) -exit -no_init -threads 4 scripts/handoff/timing_model.tcl \
	  > $(handoff)/logs/tl1_top_$*_model.log 2>&1 || { tail -n 5 $(handoff)/logs/tl1_top_$*_model.log; exit 1; }
	@mv $(handoff)/ports/tl1_top_$*.lib $@

# constraints of each mode, resolved on the routed top at the slow corner
$(handoff)/tl1_top_%.sdc: $(handoff_top_db) $(handoff)/tl1_top_slow.spef constraints/tl1_top.sdc scripts/handoff/sdc.tcl
	@mkdir -p $(handoff)/logs
	FLOW_HOME=$(FLOW_HOME) HANDOFF_DB=$(handoff_top_db) HANDOFF_LIBS='$(call handoff_top_libs,slow)' \
	  HANDOFF_SPEF=$(handoff)/tl1_top_slow.spef HANDOFF_SDC=constraints/tl1_top.sdc SIGNOFF_MODE=$* HANDOFF_OUT=$@ \
	  $(PNR_EXE) -exit -no_init -threads 4 scripts/handoff/sdc.tcl > $(handoff)/logs/tl1_top_$*_sdc.log 2>&1 || \
	  { tail -n 5 $(handoff)/logs/tl1_top_$*_sdc.log; exit 1; }

# read-back: each netlist against the LEF views, the owner's view of the top,
# and each model against the routed block at its corner
handoff_read_lefs = $(level_lefs) $(CURDIR)/$(handoff)/tl1_bank_group.lef $(CURDIR)/$(handoff)/tl1_top.lef
read_back = READ_LEFS='$(handoff_read_lefs)' READ_NETLIST=$(1) READ_TOP=$(2) READ_MACRO=$(3) \
  openroad -exit -no_init -threads 4 scripts/handoff/read_back.tcl > $(handoff)/logs/$(notdir $(1)).read.log 2>&1; \
  status=$$?; grep '^read back' $(handoff)/logs/$(notdir $(1)).read.log; \
  [ $$status -eq 0 ] || { grep -i 'error' $(handoff)/logs/$(notdir $(1)).read.log | head -n 5; exit 1; }

compare_model = HANDOFF_MODEL=$(1) HANDOFF_WRAPPER=$(handoff)/tl1_top_wrapper.v \
  HANDOFF_CLOCKS=$(handoff)/ports/tl1_top_$(2)_clocks.tcl HANDOFF_LOAD_FF=$(handoff_load_ff) \
  HANDOFF_DERATE='$(handoff_derate)' HANDOFF_PORTS=$(handoff)/ports/$(3)_model_ports.tsv \
  sta -no_init -exit scripts/handoff/model_ports.tcl > $(handoff)/logs/$(3)_model_ports.log 2>&1 && \
  python3 scripts/handoff/compare_ports.py --block $(handoff)/ports/tl1_top_$(2)_block_ports.tsv \
    --model $(handoff)/ports/$(3)_model_ports.tsv --tolerance-ps $(handoff_tolerance_ps) --name "$(4)" \
    > $(handoff)/logs/$(3)_compare.log; \
  status=$$?; tail -n 1 $(handoff)/logs/$(3)_compare.log 2>/dev/null || tail -n 3 $(handoff)/logs/$(3)_model_ports.log

handoff-check: handoff-views
	@status=0; \
	for level in tl1_top tl1_bank_group; do \
	  for netlist in $$level.v $$level.pg.v; do \
	    ( $(call read_back,$(handoff)/$$netlist,$$level,$$level) ) || status=1; \
	  done; \
	done; \
	python3 scripts/handoff/check_abstract.py --tech $(lef_dir)/asap7_tech_1x_201209.lef --lef $(handoff)/tl1_top.lef \
	  --def build/$(top_signoff)/final.def > $(handoff)/logs/check_abstract.log 2>&1 || status=1; \
	tail -n 1 $(handoff)/logs/check_abstract.log; \
	python3 scripts/handoff/wrapper.py --netlist $(handoff)/tl1_top.v --module tl1_top --out $(handoff)/tl1_top_wrapper.v || status=1; \
	( $(call read_back,$(handoff)/tl1_top_wrapper.v,tl1_top_wrapper,) ) || status=1; \
	for corner in $(handoff_corners); do \
	  ( $(call compare_model,$(handoff)/tl1_top_$${corner}.lib,$${corner},tl1_top_$${corner},liberty $${corner}); exit $$status ) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff PASS: views read back and models match the routed block"; \
	else echo "handoff FAIL"; fi; \
	exit $$status

# the slow corner's model against the routed block at the fast corner must fail
handoff-bad: handoff-views
	@python3 scripts/handoff/wrapper.py --netlist $(handoff)/tl1_top.v --module tl1_top --out $(handoff)/tl1_top_wrapper.v
	@! ( $(call compare_model,$(handoff)/tl1_top_slow.lib,fast,bad_slow_as_fast,liberty slow read as fast); exit $$status )
	@echo "handoff-bad: the slow model failed against the fast corner, as it must"

# Reports of the hand-off, their tables committed under doc/generated. Each
# names the runs that made the layouts and the commit that they were built
# from, so both must be given:
#   make handoff-docs HANDOFF_RUN='top run 17, partition run 19' HANDOFF_COMMIT=bf468ff
generated := doc/generated
name_the_run = @test -n "$(HANDOFF_RUN)" -a -n "$(HANDOFF_COMMIT)" || \
  { echo "name the layouts' runs and commit: make $@ HANDOFF_RUN='...' HANDOFF_COMMIT=..."; exit 1; }

.PHONY: handoff-docs power-report ir-report integration-tables
handoff-docs: power-report ir-report integration-tables

# the checks' verdicts are printed, and a missed limit shows in the tables
power-report:
	$(name_the_run)
	-@$(MAKE) --no-print-directory check-power
	-@$(MAKE) --no-print-directory check-macro-enables
	@mkdir -p $(generated)
	python3 scripts/reports/power_report.py --split $(checks)/power/split.tsv --macros $(checks)/macro_enables.tsv \
	  --partition-netlist $(call gated_netlist,tl1_bank_group) --top-netlist $(call gated_netlist,$(top_signoff)) \
	  --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT) --out $(generated)/power_tables.rst \
	  --summary $(generated)/power_summary.rst

ir-report:
	$(name_the_run)
	-@$(MAKE) --no-print-directory check-ir-map
	@mkdir -p $(generated)
	python3 scripts/reports/ir_report.py --ir $(checks)/ir --top-def build/signoff/$(top_signoff)/layout/final.def \
	  --partition-def build/signoff/tl1_bank_group/layout/final.def --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT) \
	  --pictures doc/ir --out $(generated)/ir_tables.rst --summary $(generated)/ir_summary.rst

# figures of the hand-off views, the limits and the scan check for the integration notes
integration-tables: handoff-views
	$(name_the_run)
	-@$(MAKE) --no-print-directory check-scan-shift
	@mkdir -p $(generated)
	python3 scripts/reports/integration_tables.py --handoff $(handoff) --limits signoff/tl1_top.limits.toml \
	  --config signoff/$(top_signoff).toml --scan-log $(checks)/scan_top.log --run "$(HANDOFF_RUN)" \
	  --commit $(HANDOFF_COMMIT) --out $(generated)/integration_tables.rst
