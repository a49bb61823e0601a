TOP_BUILD := build/edt_top
TOP_THREADS := 4
TOP_FLOW := flow/edt_top
TOP_CONFIG_MK := $(TOP_FLOW)/config.mk
TOP_SOURCES := $(addprefix rtl/,edt_sync.sv edt_reset_sync.sv edt_clock_gate.sv edt_ring_segment.sv \
  edt_config_copy.sv edt_top_config.sv edt_weight_ram.sv edt_sector_status.sv edt_arbiter.sv \
  edt_energy_lane.sv edt_record_fifo.sv edt_top.sv edt_sample_ram.sv edt_write_time.sv edt_sample_write.sv \
  edt_gain_lane.sv edt_adder_tree.sv edt_tap_lane.sv edt_sector.sv)
TOP_SDC := constraints/edt_top.func.sdc constraints/edt_top.shift.sdc
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/ihp-sg13g2/edt_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/ihp-sg13g2/edt_top/base

# PARTITION ABSTRACT
SECTOR_VIEWS ?= build/edt_sector/views
TOP_VIEWS := $(SECTOR_VIEWS)/edt_sector.lef $(addprefix $(SECTOR_VIEWS)/edt_sector_,slow.lib fast.lib)

TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)
TOP_ENV := FLOW_DIR=$(CURDIR)/$(TOP_FLOW) TOP_BUILD=$(CURDIR)/$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
  SECTOR_VIEWS=$(abspath $(SECTOR_VIEWS)) TOP_NETLIST=$(CURDIR)/$(TOP_BUILD)/synth.v \
  TOP_SDC=$(CURDIR)/constraints/edt_top.func.sdc
TOP_COMMON := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/checks.tcl $(TOP_FLOW)/top.mk $(TOP_VIEWS) $(TOP_SDC)

.PHONY: synth-top floorplan-top place-top check-top-cases

# STAGE RUNNER
# A stage runs again only when the digest of its inputs differs from the one in its stamp. A stage lists the
# stamp of the stage before it among its inputs, never that stage's database, whose bytes change on every write.
# $(1) stage, $(2) inputs, $(3) command
define top_stage
	@mkdir -p $(TOP_BUILD)
	@for input in $(2); do [ -f $$input ] || { echo "$(1): missing input $$input"; exit 1; }; done; \
	digest=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	stamp=$(TOP_BUILD)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged ($$digest)"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running"; \
	  ( $(3) ) > $(TOP_BUILD)/$(1).log 2>&1; status=$$?; \
	  tail -n 25 $(TOP_BUILD)/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(1): FAILED, see $(TOP_BUILD)/$(1).log"; exit 1; fi; \
	  echo "$$digest" > $$stamp; \
	fi
endef

# SYNTHESIS
# ORFS works under build/ only. Its date-driven make is forced by removing its results whenever our digest moves.
# The black box keeps the parameters and loop names of its RTL, which the netlist readers refuse, so they are
# stripped from the four partition instances. The hardened abstract has no parameters.
synth-top:
	$(call top_stage,synth,$(TOP_SOURCES) $(TOP_CONFIG_MK) constraints/edt_top.func.sdc $(TOP_FLOW)/top.mk, \
	  rm -rf $(TOP_ORFS) && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG_MK) WORK_HOME=$(CURDIR)/$(TOP_ORFS) \
	    NUM_CORES=$(TOP_THREADS) $(CURDIR)/$(TOP_ORFS_RESULTS)/1_2_yosys.v && \
	  perl -0pe 's/\bedt_sector\s+#\(.*?\)\s*(u_sector\d)/edt_sector $$1/gs' \
	    $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/synth.v && \
	  cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/synth_stat.txt)
	@awk '/^ +[0-9]+ +[0-9.Ee+]+ +(edt_sector|RM_IHPSG13)/ { macros += $$1 } \
	  /^ +[0-9]+ +[0-9.Ee+]+ +cells$$/ { cells = $$1 } \
	  END { printf "top logic cells, partitions and weight table left out: %d\n", cells - macros }' \
	  $(TOP_BUILD)/synth_stat.txt | tee $(TOP_BUILD)/synth_cells.txt

# FLOORPLAN, PINS, SCAN AND GRID
floorplan-top: synth-top
	$(call top_stage,floorplan,$(TOP_BUILD)/synth.stamp $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl)
	$(call top_stage,pins,$(TOP_BUILD)/floorplan.stamp $(TOP_FLOW)/pins.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/pins.tcl)
	$(call top_stage,scan,$(TOP_BUILD)/pins.stamp $(TOP_FLOW)/scan.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl)
	$(call top_stage,grid,$(TOP_BUILD)/scan.stamp $(TOP_FLOW)/grid.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/grid.tcl)

# GLOBAL PLACEMENT AND REPAIR
place-top: floorplan-top
	$(call top_stage,place,$(TOP_BUILD)/grid.stamp $(TOP_FLOW)/place.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/place.tcl)

# STAGE CHECKS ON BAD INPUTS
# Each case in tests/cases must stop with its own message: a constraint that matches nothing, an untimed
# endpoint, an illegal macro and an unconnected supply pin.
TOP_CASES := unmatched:match.nothing unconstrained:endpoints.untimed macro_overlap:overlaps supply_open:supply.pins.unconnected

check-top-cases: floorplan-top
	@failed=0; \
	for entry in $(TOP_CASES); do \
	  case=$${entry%%:*}; pattern=$${entry#*:}; log=$(TOP_BUILD)/case_$$case.log; \
	  if $(TOP_ENV) $(TOP_OPENROAD) tests/cases/edt_top_$$case.tcl > $$log 2>&1; then \
	    echo "case $$case: passed, but it must fail"; failed=1; \
	  elif grep -Eq "$$pattern" $$log; then \
	    echo "case $$case: stopped as expected: $$(grep -Eo "$$pattern.*" $$log | head -n 1)"; \
	  else \
	    echo "case $$case: stopped for another reason, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
