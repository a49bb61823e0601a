TOP_BUILD := build/edt_top
TOP_THREADS := 8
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
TOP_VIEWS := $(SECTOR_VIEWS)/edt_sector.lef \
  $(addprefix $(SECTOR_VIEWS)/edt_sector_,slow.lib typ.lib fast.lib clock_slow.txt clock_fast.txt \
  transition_slow.txt transition_typ.txt transition_fast.txt)

# Hold is repaired to this margin in ns, at every corner and in both modes.
TOP_HOLD_MARGIN := 0.08

TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)
TOP_ENV := FLOW_DIR=$(CURDIR)/$(TOP_FLOW) TOP_BUILD=$(CURDIR)/$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) \
  SECTOR_VIEWS=$(abspath $(SECTOR_VIEWS)) TOP_NETLIST=$(CURDIR)/$(TOP_BUILD)/synth.v \
  TOP_SDC=$(CURDIR)/constraints/edt_top.func.sdc TOP_SHIFT_SDC=$(CURDIR)/constraints/edt_top.shift.sdc \
  SECTOR_SDC=$(CURDIR)/constraints/edt_sector.func.sdc \
  TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) QT_QPA_PLATFORM=offscreen
TOP_COMMON := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/checks.tcl flow/common/eco.tcl $(TOP_VIEWS) $(TOP_SDC) constraints/edt_sector.func.sdc

.PHONY: synth-top floorplan-top place-top stitch-top spares-top cts-top groute-top route-top eco-top final-top check-top-cases

# STAGE RUNNER
TOP_STAGES := synth floorplan pins scan grid place stitch spares cts groute route eco final gds
top_stage = $(call run_stage,$(TOP_BUILD),$(TOP_STAGES),$(1),$(2),$(3))

# SYNTHESIS
# The netlist does not depend on the constraints, because ABC's clock period is set in the configuration.
# ORFS works under build/ only. Its date-driven make is forced by removing its results whenever our digest moves.
# The black box keeps the parameters and loop names of its RTL, which the netlist readers refuse, so they are
# stripped from the four partition instances. The hardened abstract has no parameters.
synth-top:
	$(call top_stage,synth,$(TOP_SOURCES) $(TOP_CONFIG_MK) flow/common/synth.mk, \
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

# SCAN CHAINS
# The top's own two chains are stitched by location, then every endpoint is checked under the shift constraints.
stitch-top: place-top
	$(call top_stage,stitch,$(TOP_BUILD)/place.stamp $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/shift.tcl flow/common/scan.tcl \
	  flow/common/clock_tree.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/stitch.tcl && \
	  $(TOP_ENV) TOP_STAGE=stitch $(TOP_OPENROAD) $(TOP_FLOW)/shift.tcl)

# SPARE CELLS
# Spare clusters go into free sites of the stitched database, and the endpoints are checked in both modes.
spares-top: stitch-top
	$(call top_stage,spares,$(TOP_BUILD)/stitch.stamp $(TOP_FLOW)/spares.tcl $(TOP_FLOW)/shift.tcl \
	  flow/common/clock_tree.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/spares.tcl && \
	  $(TOP_ENV) TOP_STAGE=spares $(TOP_OPENROAD) $(TOP_FLOW)/shift.tcl)

# CLOCK TREES AND REPAIR
# The partitions' timing views give the insertion that the tree allows for, so they are inputs here too.
# Hold is repaired in mission mode and then once more in shift.
cts-top: spares-top
	$(call top_stage,cts,$(TOP_BUILD)/spares.stamp $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/shift.tcl flow/common/clock_tree.tcl \
	  $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl && \
	  $(TOP_ENV) TOP_STAGE=cts $(TOP_OPENROAD) $(TOP_FLOW)/shift.tcl)

# ROUTING AND GDS
# The GDS is streamed by ORFS's KLayout merge from the DEF in its results folder, like the partition's, with the
# partition's own routed GDS and the weight table's in place of their abstracts. The GDS stage fails on a
# missing partition GDS.
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SECTOR_GDS ?= build/edt_sector/final.gds
TOP_GDS := $(TOP_SRAM_DIR)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds $(TOP_SECTOR_GDS)
TOP_MACRO_LEFS := $(TOP_SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $(abspath $(SECTOR_VIEWS))/edt_sector.lef

# Global route is a stage of its own, so that congestion and timing are judged before the detailed route.
groute-top: cts-top
	$(call top_stage,groute,$(TOP_BUILD)/cts.stamp $(TOP_FLOW)/groute.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/groute.tcl)

route-top: groute-top
	$(call top_stage,route,$(TOP_BUILD)/groute.stamp $(TOP_FLOW)/route.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/route.tcl)

# ECO
# Load, setup and hold are repaired on the flow's extraction of the routed database, read as one SPEF per corner,
# in mission mode twice, the second time on the first round's extraction, and then in shift mode (hold and load
# only), each in a session of its own, and only the touched nets are routed again.
eco-top: route-top
	$(call top_stage,eco,$(TOP_BUILD)/route.stamp $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/eco.tcl \
	  $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl && \
	  $(TOP_ENV) ECO_MODE=func $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && \
	  $(TOP_ENV) ECO_MODE=func ECO_ROUND=2 $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && \
	  $(TOP_ENV) ECO_MODE=shift $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl)

final-top: eco-top
	$(call top_stage,final,$(TOP_BUILD)/eco.stamp $(TOP_FLOW)/final.tcl $(TOP_COMMON), \
	  $(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl)
	$(call top_stage,gds,$(TOP_BUILD)/final.stamp $(TOP_GDS), \
	  rm -rf $(TOP_ORFS_RESULTS)/6_* && mkdir -p $(TOP_ORFS_RESULTS) $(TOP_ORFS)/logs/ihp-sg13g2/edt_top/base && \
	  cp $(TOP_BUILD)/final.def $(TOP_ORFS_RESULTS)/6_final.def && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG_MK) WORK_HOME=$(CURDIR)/$(TOP_ORFS) \
	    ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" ADDITIONAL_GDS="$(abspath $(TOP_GDS))" do-gds && \
	  cp $(TOP_ORFS_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds)

# STAGE CHECKS ON BAD INPUTS
# Each case in tests/cases must stop with its own message: a constraint that matches nothing, an untimed
# endpoint, an illegal macro, an unconnected supply pin, a chain not yet stitched under shift and a partition clock
# pin over its transition budget.
TOP_CASES := unmatched:match.nothing unconstrained:endpoints.untimed macro_overlap:overlaps supply_open:supply.pins.unconnected \
  unstitched:endpoints.untimed clock_transition:over.their.transition.budget

check-top-cases: place-top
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
