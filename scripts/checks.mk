CHECKS_BUILD := build/checks
CHECKS_THREADS := 2
CHECKS_SECTOR := build/edt_sector
CHECKS_TOP := build/edt_top

.PHONY: reset-sim reset-sim-netlist reset-sim-bad

# BAD-INPUT TWINS
# A twin succeeds only when its check fails on the bad input and prints the expected reason, so a check that
# cannot run at all does not count as having caught it.
# $(1) expected text, $(2) command
define expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@log=$(CHECKS_BUILD)/$@.log; \
	if $(2) > $$log 2>&1; then \
	  cat $$log; echo "$@: the check passed on its bad input"; exit 1; \
	fi; \
	if ! grep -q -e '$(1)' $$log; then \
	  tail -n 20 $$log; echo "$@: the check failed, but without '$(1)'"; exit 1; \
	fi; \
	grep -e '$(1)' $$log | head -n 3; \
	echo "$@: the check failed on its bad input"
endef

# RESET SIMULATION
RESET_TOP_NETLIST ?= $(CHECKS_TOP)/synth.v
RESET_SECTOR_NETLIST ?= $(CHECKS_SECTOR)/synth.v

reset-sim:
	scripts/reset_sim.sh $(CHECKS_BUILD)/reset_sim_rtl

reset-sim-netlist:
	scripts/reset_sim.sh $(CHECKS_BUILD)/reset_sim_netlist $(RESET_TOP_NETLIST) $(RESET_SECTOR_NETLIST)

reset-sim-bad:
	$(call expect_failure,wr_live is,scripts/reset_sim.sh $(CHECKS_BUILD)/reset_sim_bad \
	  $(RESET_TOP_NETLIST) tests/cases/reset_x_sector.v)

# HOLD-BUFFER AREA
CHECKS_OPENROAD := openroad -exit -no_init -threads $(CHECKS_THREADS)
HOLD_SECTOR_ODB ?= $(CHECKS_SECTOR)/final.odb
HOLD_TOP_ODB ?= $(CHECKS_TOP)/final.odb
HOLD_BAD_BASE ?= $(CHECKS_SECTOR)/floorplan.odb

.PHONY: hold-area hold-area-sector hold-area-top hold-area-bad

hold-area: hold-area-sector hold-area-top

hold-area-sector:
	HOLD_ODB=$(HOLD_SECTOR_ODB) $(CHECKS_OPENROAD) scripts/hold_area.tcl

hold-area-top:
	HOLD_ODB=$(HOLD_TOP_ODB) $(CHECKS_OPENROAD) scripts/hold_area.tcl

# The bad input is the partition floorplan with delay cells added, named as hold repair names them, up to 11%.
hold-area-bad:
	@mkdir -p $(CHECKS_BUILD)
	HOLD_BAD_BASE=$(HOLD_BAD_BASE) HOLD_BAD_ODB=$(CHECKS_BUILD)/hold_area_bad.odb \
	  $(CHECKS_OPENROAD) tests/cases/hold_area_bad.tcl > $(CHECKS_BUILD)/hold_area_bad_make.log 2>&1 || \
	  { cat $(CHECKS_BUILD)/hold_area_bad_make.log; exit 1; }
	$(call expect_failure,HOLD-AREA FAIL: hold buffers exceed,\
	  env HOLD_ODB=$(CHECKS_BUILD)/hold_area_bad.odb $(CHECKS_OPENROAD) scripts/hold_area.tcl)
