# FULL-SCALE STATUS ECO
# Release 2.0's RTL, flow scripts and constraints stay as they are. The RTL, model and bench change is a patch
# that is applied to a copy under build/, and the routed top of release 2.0 is changed by a script of its own.
ECO_BUILD := build/edt_top_eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/full_scale_status.patch
ECO_CONFIG := signoff/edt_top_eco.toml

# The patched sources and their synthesis are one chain of stages, and the layout ECO and its GDS another, so a
# bench change does not route again.
eco_source_stage = $(call run_stage,$(ECO_BUILD),source synth,$(1),$(2),$(3))
eco_layout_stage = $(call run_stage,$(ECO_BUILD),eco gds,$(1),$(2),$(3))

.PHONY: eco-source

# PATCHED SOURCES
# The copy's design description names the copied files, so the sign-off configuration of the ECO reads them.
eco-source:
	$(call eco_source_stage,source,$(TOP_SOURCES) model/edt_model_pkg.sv tb/edt_tb.sv design.json $(ECO_PATCH), \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  cp -r rtl model tb design.json $(ECO_SOURCE)/ && \
	  patch -p1 -d $(ECO_SOURCE) < $(ECO_PATCH) && \
	  sed -i -E 's#"(rtl|model|tb)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE)/design.json)

# SYNTHESIS OF THE PATCHED RTL
# The same ORFS settings as the top's own synthesis, on the copy, so that register names match release 2.0's
# netlist. Sign-off proves the ECO netlist against this one. perl leaves a missing input with a warning and
# exits 0, so the netlist is tested first. The stage reads the patched RTL itself, so a change
# of the model or the bench alone does not synthesize again.
ECO_ORFS := $(ECO_BUILD)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS)/results/ihp-sg13g2/edt_top/base
ECO_RTL := $(abspath $(addprefix $(ECO_SOURCE)/,$(TOP_SOURCES)))

.PHONY: synth-eco

synth-eco: eco-source
	$(call eco_source_stage,synth,$(addprefix $(ECO_SOURCE)/,$(TOP_SOURCES)) $(TOP_CONFIG_MK) flow/common/synth.mk, \
	  rm -rf $(ECO_ORFS) && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG_MK) WORK_HOME=$(CURDIR)/$(ECO_ORFS) \
	    TOP_RTL="$(ECO_RTL)" NUM_CORES=$(TOP_THREADS) $(CURDIR)/$(ECO_ORFS_RESULTS)/1_2_yosys.v && \
	  test -s $(ECO_ORFS_RESULTS)/1_2_yosys.v && \
	  perl -0pe 's/\bedt_sector\s+#\(.*?\)\s*(u_sector\d)/edt_sector $$1/gs' \
	    $(ECO_ORFS_RESULTS)/1_2_yosys.v > $(ECO_BUILD)/synth.v)

# LAYOUT ECO
# The script runs on release 2.0's final top, after its timing ECO, and writes the ECO's database, DEF, netlist
# and corner SPEF files. The GDS is streamed as the top's own is, from the ECO's DEF.
ECO_ENV := $(subst TOP_BUILD=$(CURDIR)/$(TOP_BUILD),TOP_BUILD=$(CURDIR)/$(TOP_BUILD) ECO_BUILD=$(CURDIR)/$(ECO_BUILD),$(TOP_ENV))

.PHONY: final-eco

final-eco: final-top
	$(call eco_layout_stage,eco,$(TOP_BUILD)/final.stamp eco/full_scale_eco.tcl $(TOP_COMMON), \
	  $(ECO_ENV) $(TOP_OPENROAD) eco/full_scale_eco.tcl)
	$(call eco_layout_stage,gds,$(ECO_BUILD)/eco.stamp $(TOP_GDS), \
	  rm -rf $(ECO_ORFS_RESULTS)/6_* && mkdir -p $(ECO_ORFS_RESULTS) $(ECO_ORFS)/logs/ihp-sg13g2/edt_top/base && \
	  cp $(ECO_BUILD)/final.def $(ECO_ORFS_RESULTS)/6_final.def && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG_MK) WORK_HOME=$(CURDIR)/$(ECO_ORFS) \
	    ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" ADDITIONAL_GDS="$(abspath $(TOP_GDS))" do-gds && \
	  cp $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds)

# PICTURES
# The whole top and a close view of the record FIFO with the new gates highlighted, for the run record.
.PHONY: eco-pictures

eco-pictures:
	env PICTURE_ODB=$(ECO_BUILD)/final.odb PICTURE_OUT=$(ECO_BUILD)/pictures QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -threads 2 eco/full_scale_pictures.tcl

# BENCH ON RELEASE 2.0'S RTL
# The patched bench must fail on release 2.0's energy lane, which sends a full-scale record with status 0. The
# merge run holds the full-scale cases, and its first failure is read from its log.
ECO_BENCH_BAD := $(ECO_BUILD)/bench_bad

.PHONY: eco-bench-bad

eco-bench-bad: eco-source
	rm -rf $(ECO_BENCH_BAD) && mkdir -p $(ECO_BENCH_BAD)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(ECO_BENCH_BAD)/
	cp rtl/edt_energy_lane.sv $(ECO_BENCH_BAD)/rtl/
	$(call expect_failure,has E 65535 at status 0,\
	  bash -c 'cd $(ECO_BENCH_BAD) && tb/run.sh merge; status=$$?; grep -m1 "BENCH FAIL" build/tb/run.merge.log; exit $$status')
