CHECKS_BUILD := build/checks
CHECKS_THREADS := 2
CHECKS_SECTOR := build/edt_sector
CHECKS_TOP := build/edt_top

.PHONY: checks checks-bad reset-sim reset-sim-netlist reset-sim-bad

# ALL CHECKS
# Every check runs even when one before it fails, and the closing line counts them.
CHECKS := reset-sim reset-sim-netlist hold-area clock-report typ-hold scan-sim flat-timing antenna check-floorplan-top scan-enable-proof
CHECKS_BAD := $(addsuffix -bad,reset-sim hold-area clock-report typ-hold scan-sim flat-timing antenna check-floorplan-top scan-enable-proof)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(1) targets
define run_all
	@mkdir -p $(CHECKS_BUILD)
	@passed=0; failed=0; failures=""; \
	for target in $(1); do \
	  echo "$@: $$target"; \
	  if $(CHECKS_MAKE) $$target > $(CHECKS_BUILD)/run_$$target.log 2>&1; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$target"; \
	  fi; \
	  grep -e 'PASS' -e 'FAIL' -e 'PARTIAL' -e 'bad input' -e 'share' -e 'sinks, insertion' -e 'worst hold' \
	    -e '^flat ' $(CHECKS_BUILD)/run_$$target.log | grep -v -e '^make' -e 'echo' | tail -n 16; \
	done; \
	echo "$@: $$passed passed, $$failed failed$${failures:+ (}$${failures# }$${failures:+)}"; \
	[ $$failed -eq 0 ]
endef

checks:
	$(call run_all,$(CHECKS))

checks-bad:
	$(call run_all,$(CHECKS_BAD))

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
# The routed netlists carry the stitched chains, so scan_out is judged with the rest.
RESET_TOP_NETLIST ?= $(CHECKS_TOP)/final.v
RESET_SECTOR_NETLIST ?= $(CHECKS_SECTOR)/final.v

reset-sim:
	scripts/reset_sim.sh $(CHECKS_BUILD)/reset_sim_rtl

reset-sim-netlist:
	scripts/reset_sim.sh $(CHECKS_BUILD)/reset_sim_netlist $(RESET_TOP_NETLIST) $(RESET_SECTOR_NETLIST)

# The bad input is a partition netlist whose wr_live comes from a flop that no reset reaches, under the top's RTL.
reset-sim-bad:
	$(call expect_failure,wr_live is,scripts/reset_sim.sh $(CHECKS_BUILD)/reset_sim_bad rtl tests/cases/reset_x_sector.v)

# HOLD-BUFFER AREA
# Hold cells are the delay cells and every cell that hold repair named (hold*, eco_hold*), against the area of
# class CORE cells, without fill, decap, antenna diodes, macros and partitions.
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

# CLOCK INSERTION AND SKEW
# The partition is read from its database, and the top flat from both levels' sign-off netlists and slow SPEF.
CLOCK_SECTOR_ODB ?= $(CHECKS_SECTOR)/final.odb
CLOCK_SECTOR_SPEF ?= $(FLAT_SECTOR_OUT)/parasitics/slow_1p08V_125C.spef
CLOCK_BAD_ODB ?= $(CHECKS_SECTOR)/place.odb
CLOCK_SECTOR_RUN = env CLOCK_LEVEL=sector CLOCK_ODB=$(CLOCK_SECTOR_ODB) CLOCK_SPEF=$(CLOCK_SECTOR_SPEF) \
  CLOCK_SDC=constraints/edt_sector.func.sdc CLOCK_OUT=$(CHECKS_BUILD)/clock \
  $(CHECKS_OPENROAD) scripts/clock_report.tcl
CLOCK_TOP_RUN = env CLOCK_LEVEL=top CLOCK_TOP_OUT=$(FLAT_TOP_OUT) CLOCK_SECTOR_OUT=$(FLAT_SECTOR_OUT) \
  CLOCK_SDC=constraints/edt_top.func.sdc CLOCK_OUT=$(CHECKS_BUILD)/clock \
  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_report.tcl

.PHONY: clock-report clock-report-sector clock-report-top clock-report-bad clock-sinks

clock-report:
	@status=0; \
	$(CLOCK_SECTOR_RUN) || status=1; \
	$(CLOCK_TOP_RUN) || status=1; \
	exit $$status

clock-report-sector:
	$(CLOCK_SECTOR_RUN)

clock-report-top:
	$(CLOCK_TOP_RUN)

# The earliest and latest sinks of each partition clock with their tree paths, for a run record.
CLOCK_SINKS_COUNT ?= 20
clock-sinks:
	env SINKS_ODB=$(CLOCK_SECTOR_ODB) SINKS_SPEF=$(CLOCK_SECTOR_SPEF) SINKS_SDC=constraints/edt_sector.func.sdc \
	  SINKS_OUT=$(CHECKS_BUILD)/clock_sinks SINKS_COUNT=$(CLOCK_SINKS_COUNT) $(CHECKS_OPENROAD) scripts/clock_sinks.tcl

# The bad inputs are the placed partition, whose clocks have no tree yet, and the top's sign-off netlist with two
# delay cells ahead of u_sector3's clk_core pin.
clock-report-bad:
	$(call expect_failure,CLOCK-REPORT FAIL: clk_core: skew,\
	  env CLOCK_LEVEL=sector CLOCK_ODB=$(CLOCK_BAD_ODB) CLOCK_SDC=constraints/edt_sector.func.sdc \
	  CLOCK_OUT=$(CHECKS_BUILD)/clock_bad $(CHECKS_OPENROAD) scripts/clock_report.tcl)
	@mkdir -p $(CHECKS_BUILD)/clock_bad
	tclsh tests/cases/clock_late_partition_pin.tcl $(FLAT_TOP_OUT)/layout/final.v \
	  $(CHECKS_BUILD)/clock_bad/edt_top_late_pin.v
	$(call expect_failure,CLOCK-REPORT FAIL: clk_core: skew,\
	  env CLOCK_LEVEL=top CLOCK_TOP_OUT=$(FLAT_TOP_OUT) CLOCK_SECTOR_OUT=$(FLAT_SECTOR_OUT) \
	  CLOCK_TOP_NETLIST=$(CHECKS_BUILD)/clock_bad/edt_top_late_pin.v CLOCK_SDC=constraints/edt_top.func.sdc \
	  CLOCK_OUT=$(CHECKS_BUILD)/clock_bad sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit \
	  scripts/clock_report.tcl)

# TYPICAL-CORNER HOLD
TYP_SECTOR_ODB ?= $(CHECKS_SECTOR)/final.odb
TYP_TOP_ODB ?= $(CHECKS_TOP)/final.odb
TYP_SECTOR_SPEF ?=
TYP_TOP_SPEF ?=
TYP_BAD_ODB ?= $(CHECKS_SECTOR)/place.odb
TYP_RUN = $(CHECKS_OPENROAD) scripts/typ_hold.tcl

.PHONY: typ-hold typ-hold-bad

typ-hold:
	@status=0; \
	for mode in func shift; do \
	  env TYP_LEVEL=sector TYP_MODE=$$mode TYP_ODB=$(TYP_SECTOR_ODB) TYP_SPEF=$(TYP_SECTOR_SPEF) \
	    TYP_OUT=$(CHECKS_BUILD)/typ_hold $(TYP_RUN) || status=1; \
	  env TYP_LEVEL=top TYP_MODE=$$mode TYP_ODB=$(TYP_TOP_ODB) TYP_SPEF=$(TYP_TOP_SPEF) \
	    TYP_OUT=$(CHECKS_BUILD)/typ_hold $(TYP_RUN) || status=1; \
	done; \
	exit $$status

# The bad input is a constraint that asks for 3 ns of hold margin, read after the committed SDC. It runs on the
# placed partition with ideal clocks, which only this twin allows.
typ-hold-bad:
	$(call expect_failure,TYP-HOLD sector func FAIL: negative hold slack,\
	  env TYP_LEVEL=sector TYP_MODE=func TYP_ODB=$(TYP_BAD_ODB) TYP_ALLOW_IDEAL=1 \
	  TYP_EXTRA_SDC=tests/cases/typ_hold_bad.sdc TYP_OUT=$(CHECKS_BUILD)/typ_hold_bad $(TYP_RUN))

# SCAN SHIFT SIMULATION
# Chains are traced in each database and shifted in its netlist, the partition alone and then the top with the
# partition netlist in every partition instance.
SCAN_SECTOR_ODB ?= $(CHECKS_SECTOR)/final.odb
SCAN_TOP_ODB ?= $(CHECKS_TOP)/final.odb
SCAN_UNSTITCHED_ODB ?= $(CHECKS_SECTOR)/scan.odb
SCAN_BAD_BASE ?= $(CHECKS_SECTOR)/place.odb

.PHONY: scan-sim scan-sim-bad

scan-sim:
	CHECKS_THREADS=$(CHECKS_THREADS) scripts/scan_sim.sh $(CHECKS_BUILD)/scan $(SCAN_SECTOR_ODB) $(SCAN_TOP_ODB)

# Two bad inputs: the partition before stitching, and the placed partition with the scan enable of one flop in
# mid-chain tied low, which traces whole but cannot shift.
scan-sim-bad:
	$(call expect_failure,the chains are not stitched,\
	  scripts/scan_sim.sh $(CHECKS_BUILD)/scan_unstitched $(SCAN_UNSTITCHED_ODB))
	@mkdir -p $(CHECKS_BUILD)/scan_bad
	SCAN_BAD_BASE=$(SCAN_BAD_BASE) SCAN_BAD_ODB=$(CHECKS_BUILD)/scan_bad/enable_lost.odb \
	  $(CHECKS_OPENROAD) tests/cases/scan_sim_bad.tcl > $(CHECKS_BUILD)/scan_bad/make.log 2>&1 || \
	  { cat $(CHECKS_BUILD)/scan_bad/make.log; exit 1; }
	$(call expect_failure,SCAN-SIM sector FAIL: [0-9]* mismatches,\
	  scripts/scan_sim.sh $(CHECKS_BUILD)/scan_bad $(CHECKS_BUILD)/scan_bad/enable_lost.odb)

# ANTENNA
# The kit's antenna deck, made stricter at run time, on both levels' GDS, one KLayout process at a time. The
# partition takes about 6 minutes and the top about 20.
ANTENNA_SECTOR_GDS ?= $(CHECKS_SECTOR)/final.gds
ANTENNA_TOP_GDS ?= $(CHECKS_TOP)/final.gds
ANTENNA_SECTOR_ODB ?= $(CHECKS_SECTOR)/final.odb
ANTENNA_TOP_ODB ?= $(CHECKS_TOP)/final.odb
ANTENNA_BAD := $(CHECKS_BUILD)/antenna_bad

.PHONY: antenna antenna-bad

antenna:
	@status=0; \
	scripts/antenna_check.sh sector $(ANTENNA_SECTOR_GDS) edt_sector $(CHECKS_BUILD)/antenna_sector \
	  $(ANTENNA_SECTOR_ODB) || status=1; \
	scripts/antenna_check.sh top $(ANTENNA_TOP_GDS) edt_top $(CHECKS_BUILD)/antenna_top \
	  $(ANTENNA_TOP_ODB) $(ANTENNA_SECTOR_ODB) || status=1; \
	exit $$status

# The bad input is a GDS of inverters whose inputs carry bare Metal2 wires: one far over the limit, one that may
# stand, and one that reaches its driver only on Metal3, which the kit's own deck takes as protected. A cut copy of
# its report must fail as unreadable.
antenna-bad:
	@mkdir -p $(ANTENNA_BAD)
	python3 tests/cases/antenna_long_wire.py $(ANTENNA_BAD)/long_wire.gds
	$(call expect_failure,antenna long_wire over: net 1 in antenna_long_wire,\
	  scripts/antenna_check.sh long_wire $(ANTENNA_BAD)/long_wire.gds antenna_long_wire $(ANTENNA_BAD))
	@for line in 'over: net 0 in antenna_long_wire, ratio 1241' 'over: net 1 in antenna_long_wire, ratio 745' \
	  'stands: net 2 in antenna_long_wire, ratio 209'; do \
	  grep "antenna long_wire $$line" $(CHECKS_BUILD)/$@.log || { echo "$@: no line with '$$line'"; exit 1; }; \
	done
	head -c 4000 $(ANTENNA_BAD)/antenna_long_wire.lyrdb > $(ANTENNA_BAD)/cut.lyrdb
	$(call expect_failure,ANTENNA cut FAIL: the report,\
	  python3 scripts/antenna_report.py cut $(ANTENNA_BAD)/cut.lyrdb $(ANTENNA_BAD)/cut.txt)

# TOP FLOORPLAN
# The placed and the routed top are held to the floorplan stage's settings and the specification's floorplan.
FLOORPLAN_TOP_ODBS ?= $(CHECKS_TOP)/place.odb $(CHECKS_TOP)/final.odb
FLOORPLAN_TOP_BASE ?= $(CHECKS_TOP)/place.odb
FLOORPLAN_TOP_SPARE_BASE ?= $(CHECKS_TOP)/spares.odb
FLOORPLAN_TOP_BAD := $(CHECKS_BUILD)/floorplan_top_bad
FLOORPLAN_TOP_RUN = $(CHECKS_OPENROAD) scripts/check_floorplan_top.tcl

.PHONY: check-floorplan-top check-floorplan-top-bad

check-floorplan-top:
	@status=0; \
	for odb in $(FLOORPLAN_TOP_ODBS); do \
	  env FLOORPLAN_ODB=$$odb FLOORPLAN_FLOW=flow/edt_top $(FLOORPLAN_TOP_RUN) || status=1; \
	done; \
	exit $$status

# Four bad inputs: from the placed top, the weight table moved west and mirrored, u_sector2 moved east with
# ring_out on the north edge, and the die at release 1.1's outline of 2.55:1, and from the top with its spares,
# the westmost full spare cluster removed.
check-floorplan-top-bad:
	@mkdir -p $(FLOORPLAN_TOP_BAD)
	for case in table channel outline; do \
	  env FLOORPLAN_BAD_BASE=$(FLOORPLAN_TOP_BASE) FLOORPLAN_BAD_ODB=$(FLOORPLAN_TOP_BAD)/$$case.odb \
	    $(CHECKS_OPENROAD) tests/cases/edt_top_floorplan_$$case.tcl > $(FLOORPLAN_TOP_BAD)/make_$$case.log 2>&1 || \
	    { tail -n 20 $(FLOORPLAN_TOP_BAD)/make_$$case.log; exit 1; }; \
	done
	env FLOORPLAN_BAD_BASE=$(FLOORPLAN_TOP_SPARE_BASE) FLOORPLAN_BAD_ODB=$(FLOORPLAN_TOP_BAD)/spare.odb \
	  $(CHECKS_OPENROAD) tests/cases/edt_top_floorplan_spare.tcl > $(FLOORPLAN_TOP_BAD)/make_spare.log 2>&1 || \
	  { tail -n 20 $(FLOORPLAN_TOP_BAD)/make_spare.log; exit 1; }
	$(call expect_failure,FAIL table/orientation: u_weight_ram.u_macro is MX,\
	  env FLOORPLAN_ODB=$(FLOORPLAN_TOP_BAD)/table.odb FLOORPLAN_FLOW=flow/edt_top $(FLOORPLAN_TOP_RUN))
	$(call expect_failure,FAIL channels/u_sector1-u_sector2: 37.76 um,\
	  env FLOORPLAN_ODB=$(FLOORPLAN_TOP_BAD)/channel.odb FLOORPLAN_FLOW=flow/edt_top $(FLOORPLAN_TOP_RUN))
	$(call expect_failure,FAIL outline/aspect: 4129.44 x 1621.62 um is 2.546:1,\
	  env FLOORPLAN_ODB=$(FLOORPLAN_TOP_BAD)/outline.odb FLOORPLAN_FLOW=flow/edt_top $(FLOORPLAN_TOP_RUN))
	$(call expect_failure,FAIL spares/reach/band,\
	  env FLOORPLAN_ODB=$(FLOORPLAN_TOP_BAD)/spare.odb FLOORPLAN_FLOW=flow/edt_top $(FLOORPLAN_TOP_RUN))

# FLAT TIMING
# The sign-off output folders of both levels: OUT/layout/final.v and OUT/parasitics/CORNER.spef. At slow and
# fast each run also writes the worst paths across the partition edges beside the top's sign-off slack, which it
# reads from OUT/timing/MODE/CORNER/sta.tsv of the top.
FLAT_SECTOR_OUT ?= build/signoff/edt_sector
FLAT_TOP_OUT ?= build/signoff/edt_top
FLAT_CORNERS ?= slow typical fast
FLAT_BAD_OUT := $(CHECKS_BUILD)/flat_bad
FLAT_RUN = sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad

flat-timing:
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in func shift; do \
	    env FLAT_SECTOR_OUT=$(FLAT_SECTOR_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      FLAT_OUT=$(CHECKS_BUILD)/flat $(FLAT_RUN) > $(CHECKS_BUILD)/flat_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -e '^flat ' -e '^partition edges:' -e '^FLAT-TIMING' $(CHECKS_BUILD)/flat_$${corner}_$$mode.log || \
	      { echo "FLAT-TIMING $$corner $$mode FAIL: no result, see $(CHECKS_BUILD)/flat_$${corner}_$$mode.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The bad inputs are both levels' placed databases, without clock trees, written out as sign-off folders, and the
# top's mission constraints with 0.6 ns less minimum delay at the sample ports, which fails hold only when the
# sample budgets count from the clk_feN pin.
flat-timing-bad:
	@mkdir -p $(FLAT_BAD_OUT)
	for level in sector top; do \
	  env FLAT_BAD_LEVEL=$$level FLAT_BAD_ODB=build/edt_$$level/place.odb FLAT_BAD_OUT=$(FLAT_BAD_OUT)/$$level \
	    $(CHECKS_OPENROAD) tests/cases/flat_timing_bad.tcl > $(FLAT_BAD_OUT)/make_$$level.log 2>&1 || \
	    { tail -n 20 $(FLAT_BAD_OUT)/make_$$level.log; exit 1; }; \
	done
	$(call expect_failure,FLAT-TIMING slow func FAIL: negative setup slack,\
	  env FLAT_SECTOR_OUT=$(FLAT_BAD_OUT)/sector FLAT_TOP_OUT=$(FLAT_BAD_OUT)/top FLAT_CORNER=slow FLAT_MODE=func \
	  FLAT_OUT=$(FLAT_BAD_OUT)/report $(FLAT_RUN))
	tclsh tests/cases/flat_timing_sample_hold.tcl constraints/edt_top.func.sdc $(FLAT_BAD_OUT)/edt_top.func.sdc
	$(call expect_failure,FLAT-TIMING fast func FAIL: negative hold slack,\
	  env FLAT_SECTOR_OUT=$(FLAT_SECTOR_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_CORNER=fast FLAT_MODE=func \
	  FLAT_SDC=$(FLAT_BAD_OUT)/edt_top.func.sdc FLAT_OUT=$(FLAT_BAD_OUT)/sample_hold $(FLAT_RUN))

# SCAN ENABLE PROOF
# The partition's shift constraints cut the D hold check of the write-time synchronizers' first stages. The
# proof reads the routed partition netlist under those constraints and finds SCE at 1 on every flop they name.
SCAN_ENABLE_OUT := $(CHECKS_BUILD)/scan_enable
SCAN_ENABLE_RUN = sta -no_init -no_splash -threads 1 -exit scripts/scan_enable_proof.tcl

.PHONY: scan-enable-proof scan-enable-proof-bad

scan-enable-proof:
	env PROOF_NETLIST=$(FLAT_SECTOR_OUT)/layout/final.v PROOF_OUT=$(SCAN_ENABLE_OUT) $(SCAN_ENABLE_RUN)

# The bad input is the routed partition with the SCE pin of one named flop moved to the net on its D pin.
scan-enable-proof-bad:
	@mkdir -p $(SCAN_ENABLE_OUT)_bad
	env SCAN_ENABLE_BAD_BASE=$(FLAT_SECTOR_OUT)/layout/final.odb \
	  SCAN_ENABLE_BAD_NETLIST=$(SCAN_ENABLE_OUT)_bad/final.v \
	  $(CHECKS_OPENROAD) tests/cases/scan_enable_bad.tcl > $(SCAN_ENABLE_OUT)_bad/make.log 2>&1 || \
	  { tail -n 20 $(SCAN_ENABLE_OUT)_bad/make.log; exit 1; }
	$(call expect_failure,SCAN-ENABLE-PROOF FAIL: 1 of,\
	  env PROOF_NETLIST=$(SCAN_ENABLE_OUT)_bad/final.v PROOF_OUT=$(SCAN_ENABLE_OUT)_bad $(SCAN_ENABLE_RUN))

# CLOCK PICTURES
# The tree viewer's picture of each clock and the routed clock nets of both levels, at the slow corner on the
# sign-off parasitics, for the run records.
PICTURE_OUT ?= $(CHECKS_BUILD)/clock_pictures
PICTURE_RUN = env QT_QPA_PLATFORM=offscreen PICTURE_OUT=$(PICTURE_OUT) $(CHECKS_OPENROAD)

.PHONY: clock-pictures

clock-pictures:
	for kind in tree nets; do \
	  gui=$$([ $$kind = tree ] && echo -gui); \
	  env PICTURE_KIND=$$kind PICTURE_LEVEL=sector PICTURE_ODB=$(CHECKS_SECTOR)/final.odb \
	    PICTURE_SDC=constraints/edt_sector.func.sdc PICTURE_SPEF=$(FLAT_SECTOR_OUT)/parasitics/slow_1p08V_125C.spef \
	    PICTURE_CLOCKS="clk_core clk_fe" $(PICTURE_RUN) $$gui scripts/clock_pictures.tcl || exit 1; \
	  env PICTURE_KIND=$$kind PICTURE_LEVEL=top PICTURE_ODB=$(CHECKS_TOP)/final.odb \
	    PICTURE_SDC=constraints/edt_top.func.sdc PICTURE_SPEF=$(FLAT_TOP_OUT)/parasitics/slow_1p08V_125C.spef \
	    PICTURE_CLOCKS="clk_core" $(PICTURE_RUN) $$gui scripts/clock_pictures.tcl || exit 1; \
	done

# SPARE PICTURES
# The top with its spare cells highlighted, and one cluster near the middle of the die, for the run records.
.PHONY: spare-pictures

spare-pictures:
	env PICTURE_ODB=$(CHECKS_TOP)/final.odb $(PICTURE_RUN) -gui scripts/spare_pictures.tcl

# DELAY CELLS ON TIGHT MISSION PATHS
# A report for the run records: each level's delay cells on mission paths with under 0.3 ns of setup slack at
# slow, with the mode that asked for each, on the sign-off SPEF of the slow corner where one is named.
DELAY_SECTOR_SPEF ?=
DELAY_TOP_SPEF ?=
.PHONY: delay-cells
delay-cells:
	env DELAY_LEVEL=sector DELAY_ODB=$(CHECKS_SECTOR)/final.odb DELAY_SPEF=$(DELAY_SECTOR_SPEF) \
	  DELAY_OUT=$(CHECKS_BUILD)/delay_cells $(CHECKS_OPENROAD) scripts/delay_cells.tcl
	env DELAY_LEVEL=top DELAY_ODB=$(CHECKS_TOP)/final.odb DELAY_SPEF=$(DELAY_TOP_SPEF) \
	  DELAY_OUT=$(CHECKS_BUILD)/delay_cells $(CHECKS_OPENROAD) scripts/delay_cells.tcl

# ENERGY LANE UNIT BENCH
# Verilator prints its own lines after $finish, all starting with "- ", so the verdict is the last line without them.
LANE_BENCH_OUT ?= build/lane_bench
LANE_BENCH_RTL ?= rtl/edt_energy_lane.sv
LANE_BENCH_BAD := build/lane_bench_bad
LANE_BENCH_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: lane-bench lane-bench-bad

lane-bench:
	@mkdir -p $(LANE_BENCH_OUT)
	@echo "lane-bench: $(LANE_BENCH_RTL)"
	@verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal --top-module energy_lane_tb \
	  -Mdir $(LANE_BENCH_OUT)/obj -o energy_lane_tb tests/energy_lane_tb.sv $(LANE_BENCH_RTL) rtl/edt_clock_gate.sv \
	  $(LANE_BENCH_CELLS)/sg13g2_stdcell.v $(LANE_BENCH_CELLS)/sg13g2_udp.v > $(LANE_BENCH_OUT)/build.log 2>&1 || \
	  { grep -e '^%Error' $(LANE_BENCH_OUT)/build.log | head -n 20; \
	    echo "LANE BENCH FAIL: build failed, see $(LANE_BENCH_OUT)/build.log"; exit 1; }
	@timeout 300 $(LANE_BENCH_OUT)/obj/energy_lane_tb +verilator+quiet > $(LANE_BENCH_OUT)/sim.log 2>&1; \
	status=$$?; \
	grep -v -e '^- ' $(LANE_BENCH_OUT)/sim.log | tail -n 16; \
	verdict=$$(grep -v -e '^- ' $(LANE_BENCH_OUT)/sim.log | tail -n 1); \
	if [ $$status -ne 0 ]; then echo "LANE BENCH FAIL: simulator exited with $$status"; exit 1; fi; \
	case "$$verdict" in \
	  "LANE BENCH PASS") ;; \
	  "LANE BENCH FAIL"*) exit 1 ;; \
	  *) echo "LANE BENCH FAIL: the bench gave no verdict"; exit 1 ;; \
	esac

# The bad input is the lane with its expired record select held at 0, patched into a copy.
lane-bench-bad: CHECKS_BUILD := $(LANE_BENCH_BAD)
lane-bench-bad:
	rm -rf $(LANE_BENCH_BAD)/src
	mkdir -p $(LANE_BENCH_BAD)/src/rtl
	cp rtl/edt_energy_lane.sv $(LANE_BENCH_BAD)/src/rtl/
	patch -s -p1 -d $(LANE_BENCH_BAD)/src < tests/faults/expired_select_low.patch
	$(call expect_failure,LANE BENCH FAIL: lane [AB] expired,\
	  $(CHECKS_MAKE) lane-bench LANE_BENCH_OUT=$(LANE_BENCH_BAD) \
	  LANE_BENCH_RTL=$(LANE_BENCH_BAD)/src/rtl/edt_energy_lane.sv)
