ECO_TOP_BUILD ?= $(ECO_BUILD)
ECO_TOP_SIGNOFF ?= build/signoff/edt_top_eco
ECO_CHECKS_BUILD ?= build/checks_eco
ECO_DESIGN ?= $(ECO_SOURCE)/design.json

.PHONY: function-eco checks-eco handoff-eco

# ECO FUNCTION
function-eco: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/function_eco

# PROJECT CHECKS ON THE ECO TOP
# The checks that read the top run with the ECO top in its place, beside release 2.0's partition, into a folder
# of their own. clock-report, typ-hold, scan-sim and antenna judge the partition again, because their targets
# take both levels and the top's figures build on the partition's. reset_sim.sh reads the patched RTL's design
# description from RESET_DESIGN, which reaches it through the environment.
ECO_CHECKS := reset-sim reset-sim-netlist hold-area-top clock-report typ-hold scan-sim flat-timing antenna \
  check-floorplan-top
ECO_CHECK_VARIABLES = CHECKS_BUILD=$(ECO_CHECKS_BUILD) CHECKS_TOP=$(ECO_TOP_BUILD) FLAT_TOP_OUT=$(ECO_TOP_SIGNOFF) \
  FLOORPLAN_TOP_ODBS=$(ECO_TOP_BUILD)/final.odb RESET_DESIGN=$(ECO_DESIGN)

checks-eco: CHECKS_BUILD = $(ECO_CHECKS_BUILD)
checks-eco: CHECKS_MAKE += $(ECO_CHECK_VARIABLES)
checks-eco:
	$(call run_all,$(ECO_CHECKS))

# ECO HAND-OFF
# The ECO top's folder is made beside release 2.0's and reads the partition's folder that make handoff has just
# written there. ECO_TOP_BUILD is named relative to the project's root, as the ECO's sign-off configuration names
# it, because the report's digests are looked up by that path.
ECO_HANDOFF_RUN = env HANDOFF_SECTOR_BUILD=$(HANDOFF_SECTOR) HANDOFF_TOP_BUILD=$(ECO_TOP_BUILD) \
  HANDOFF_TOP_SIGNED=$(ECO_TOP_BUILD) HANDOFF_TOP_FOLDER=edt_top_eco HANDOFF_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) \
  HANDOFF_PARTITION=reuse HANDOFF_WORK=$(HANDOFF)/work_eco HANDOFF_LOGS=$(HANDOFF)/logs_eco \
  HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) HANDOFF_JOBS=$(HANDOFF_JOBS) scripts/handoff.sh

handoff-eco:
	$(ECO_HANDOFF_RUN) $(HANDOFF)
