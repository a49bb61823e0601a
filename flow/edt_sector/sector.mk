SECTOR_BUILD := build/edt_sector
SECTOR_THREADS := 8
SECTOR_CONFIG_MK := flow/edt_sector/config.mk
SECTOR_SOURCES := $(addprefix rtl/,edt_sync.sv edt_reset_sync.sv edt_clock_gate.sv edt_sample_ram.sv \
  edt_write_time.sv edt_sample_write.sv edt_gain_lane.sv edt_adder_tree.sv edt_tap_lane.sv \
  edt_config_copy.sv edt_ring_segment.sv edt_sector.sv)
SECTOR_SDC := constraints/edt_sector.func.sdc constraints/edt_sector.shift.sdc
SECTOR_SETTINGS := flow/edt_sector/settings.tcl flow/scripts/load.tcl flow/common/eco.tcl
SECTOR_ORFS := $(SECTOR_BUILD)/orfs
SECTOR_ORFS_RESULTS := $(SECTOR_ORFS)/results/ihp-sg13g2/edt_sector/base
SECTOR_OPENROAD := openroad -exit -no_init -threads $(SECTOR_THREADS)
SECTOR_ENV := PROJECT_DIR=$(CURDIR) BUILD_DIR=$(CURDIR)/$(SECTOR_BUILD) NUM_CORES=$(SECTOR_THREADS) QT_QPA_PLATFORM=offscreen

.PHONY: synth-sector floorplan-sector scan-sector pdn-sector place-sector cts-sector route-sector eco-sector final-sector \
  views-sector check-floorplan-sector check-flow-sector

# STAGE RUNNER
SECTOR_STAGES := synth floorplan scan pdn place cts route eco final
sector_stage = $(call run_stage,$(SECTOR_BUILD),$(SECTOR_STAGES),$(1),$(2),$(3))

# SYNTHESIS
# ORFS works under build/ only. Its date-driven make is forced by removing its results whenever our digest moves.
synth-sector:
	$(call sector_stage,synth,$(SECTOR_SOURCES) $(SECTOR_CONFIG_MK) flow/common/synth.mk constraints/edt_sector.func.sdc, \
	  rm -rf $(SECTOR_ORFS) && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SECTOR_CONFIG_MK) WORK_HOME=$(CURDIR)/$(SECTOR_ORFS) \
	    NUM_CORES=$(SECTOR_THREADS) synth && \
	  cp $(SECTOR_ORFS_RESULTS)/1_2_yosys.v $(SECTOR_BUILD)/synth.v && \
	  cp $(SECTOR_ORFS)/reports/ihp-sg13g2/edt_sector/base/synth_stat.txt $(SECTOR_BUILD)/synth_stat.txt)

# LAYOUT STAGES
# Each stage is one openroad session that reads the database of the stage before and writes its own.
floorplan-sector: synth-sector
	$(call sector_stage,floorplan,$(SECTOR_BUILD)/synth.stamp flow/scripts/floorplan.tcl $(SECTOR_SETTINGS) $(SECTOR_SDC), \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/floorplan.tcl)

scan-sector: floorplan-sector
	$(call sector_stage,scan,$(SECTOR_BUILD)/floorplan.stamp flow/scripts/scan_replace.tcl $(SECTOR_SETTINGS) $(SECTOR_SDC), \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/scan_replace.tcl)

pdn-sector: scan-sector
	$(call sector_stage,pdn,$(SECTOR_BUILD)/scan.stamp flow/scripts/pdn.tcl $(SECTOR_SETTINGS) $(SECTOR_SDC), \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/pdn.tcl)

place-sector: pdn-sector
	$(call sector_stage,place,$(SECTOR_BUILD)/pdn.stamp flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
	  flow/common/scan.tcl flow/scripts/place_checks.tcl $(SECTOR_SETTINGS) $(SECTOR_SDC), \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/place.tcl)

cts-sector: place-sector
	$(call sector_stage,cts,$(SECTOR_BUILD)/place.stamp flow/scripts/cts.tcl flow/scripts/hold_shift.tcl \
	  flow/common/clock_tree.tcl $(SECTOR_SETTINGS) $(SECTOR_SDC), \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/cts.tcl && \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/hold_shift.tcl)

route-sector: cts-sector
	$(call sector_stage,route,$(SECTOR_BUILD)/cts.stamp flow/scripts/route.tcl $(SECTOR_SETTINGS) $(SECTOR_SDC), \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/route.tcl)

# CLOCK BALANCE AND HOLD ECO
# The clock trees are balanced on the extracted routed database, in two rounds. Hold is then repaired in
# mission mode and in shift mode at each corner, each in a session of its own, and only the touched nets are
# routed again.
eco-sector: route-sector
	$(call sector_stage,eco,$(SECTOR_BUILD)/route.stamp flow/scripts/extract.tcl flow/scripts/balance.tcl \
	  flow/scripts/eco.tcl flow/common/clock_tree.tcl $(SECTOR_SETTINGS) $(SECTOR_SDC), \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/extract.tcl && \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/balance.tcl && \
	  $(SECTOR_ENV) EXTRACT_STAGE=balance $(SECTOR_OPENROAD) flow/scripts/extract.tcl && \
	  $(SECTOR_ENV) BALANCE_FROM=balance $(SECTOR_OPENROAD) flow/scripts/balance.tcl && \
	  $(SECTOR_ENV) EXTRACT_STAGE=balance $(SECTOR_OPENROAD) flow/scripts/extract.tcl && \
	  $(SECTOR_ENV) ECO_MODE=func $(SECTOR_OPENROAD) flow/scripts/eco.tcl && \
	  $(SECTOR_ENV) ECO_MODE=shift ECO_CORNER=fast $(SECTOR_OPENROAD) flow/scripts/eco.tcl && \
	  $(SECTOR_ENV) ECO_MODE=shift ECO_CORNER=slow $(SECTOR_OPENROAD) flow/scripts/eco.tcl)

# FINAL DATABASE, NETLIST AND GDS
# The GDS is streamed by ORFS's KLayout merge from the DEF in its results folder, because its layer map puts
# the pins on the datatype that the decks read and its .lyt finds the LEFs relative to that DEF.
SECTOR_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

final-sector: eco-sector
	$(call sector_stage,final,$(SECTOR_BUILD)/eco.stamp flow/scripts/final.tcl $(SECTOR_SETTINGS) $(SECTOR_SDC), \
	  $(SECTOR_ENV) $(SECTOR_OPENROAD) flow/scripts/final.tcl && \
	  mkdir -p $(SECTOR_ORFS_RESULTS) $(SECTOR_ORFS)/logs/ihp-sg13g2/edt_sector/base && \
	  cp $(SECTOR_BUILD)/final.def $(SECTOR_ORFS_RESULTS)/6_final.def && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(SECTOR_CONFIG_MK) WORK_HOME=$(CURDIR)/$(SECTOR_ORFS) \
	    ADDITIONAL_GDS=$(SECTOR_GDS) do-gds && \
	  cp $(SECTOR_ORFS_RESULTS)/6_final.gds $(SECTOR_BUILD)/final.gds)

# TIMING VIEWS AND ABSTRACT
# The top reads them through SECTOR_VIEWS. They are written from the newest stage that has finished, so the top
# can start from a placed partition and move to the routed one.
export SECTOR_VIEWS := $(CURDIR)/$(SECTOR_BUILD)/views
SECTOR_VIEW_SOURCE = $(firstword $(foreach stage,final eco route cts place, \
  $(if $(wildcard $(SECTOR_BUILD)/$(stage).stamp),$(stage))) place)

views-sector: place-sector
	$(call sector_stage,views,$(SECTOR_BUILD)/$(SECTOR_VIEW_SOURCE).stamp flow/scripts/views.tcl flow/common/view_derate.tcl \
	  flow/common/clock_tree.tcl $(SECTOR_SETTINGS) \
	  $(SECTOR_SDC), \
	  for corner in slow typ fast; do \
	    $(SECTOR_ENV) VIEW_SOURCE=$(SECTOR_VIEW_SOURCE) VIEW_CORNER=$$corner $(SECTOR_OPENROAD) \
	      flow/scripts/views.tcl || exit 1; \
	  done)

# FLOORPLAN CHECK
# The placed database must pass, and each bad settings case in tests/cases must fail with a verdict.
check-floorplan-sector: place-sector
	@$(SECTOR_ENV) CHECK_STAGE=place $(SECTOR_OPENROAD) scripts/check_floorplan.tcl > $(SECTOR_BUILD)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|FLOORPLAN)' $(SECTOR_BUILD)/check_floorplan.log; \
	if [ $$status -ne 0 ]; then echo "check-floorplan-sector: the placed database fails"; exit 1; fi
	@for case in tests/cases/floorplan_*.tcl; do \
	  log=$(SECTOR_BUILD)/check_$$(basename $$case .tcl).log; \
	  $(SECTOR_ENV) CHECK_STAGE=place SECTOR_SETTINGS_OVERRIDE=$(CURDIR)/$$case $(SECTOR_OPENROAD) \
	    scripts/check_floorplan.tcl > $$log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q '^FLOORPLAN CHECK FAIL' $$log; then \
	    echo "check-floorplan-sector: $$case was not caught"; exit 1; \
	  fi; \
	  echo "check-floorplan-sector: $$case fails as it must"; grep '^FAIL' $$log; \
	done

# FLOW CHECKS
# The place stage's own checks pass on the committed constraints and must stop on each bad case.
check-flow-sector: place-sector
	@$(SECTOR_ENV) CHECK_STAGE=place CHECK_SDC=$(CURDIR)/constraints/edt_sector.func.sdc $(SECTOR_OPENROAD) \
	  flow/scripts/check_stage.tcl > $(SECTOR_BUILD)/check_flow.log 2>&1 || \
	  { tail -n 20 $(SECTOR_BUILD)/check_flow.log; echo "check-flow-sector: the placed database fails"; exit 1; }
	@for case in tests/cases/sector_*.sdc; do \
	  log=$(SECTOR_BUILD)/check_$$(basename $$case .sdc).log; \
	  if $(SECTOR_ENV) CHECK_STAGE=place CHECK_SDC=$(CURDIR)/$$case $(SECTOR_OPENROAD) \
	    flow/scripts/check_stage.tcl > $$log 2>&1; then \
	    echo "check-flow-sector: $$case was not caught"; exit 1; \
	  fi; \
	  echo "check-flow-sector: $$case stops the stage"; grep -h '^Error' $$log; \
	done
