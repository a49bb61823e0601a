# Pornic-EDT build, test and sign-off targets. Every result under build/ is remade from committed files.
SHELL := /bin/bash
export TMPDIR := /tmp

SECTOR_CONFIG := signoff/edt_sector.toml
TOP_CONFIG := signoff/edt_top.toml

include flow/common/stage.mk
include flow/edt_sector/sector.mk
include flow/edt_top/top.mk
include scripts/checks.mk

.PHONY: all ci function-sector function-top mutants-sector mutants-top early-sector early-top clean

all: place-sector place-top

# FUNCTION
# The sector bench is the top bench with the partition named as its instance, so both levels run the same twelve runs.
function-sector:
	signoff run $(SECTOR_CONFIG) --only lock,design,bench,coverage --out build/signoff/function_sector

function-top:
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage --out build/signoff/function_top

mutants-sector:
	signoff run $(SECTOR_CONFIG) --only mutants --out build/signoff/mutants_sector

mutants-top:
	signoff run $(TOP_CONFIG) --only mutants --out build/signoff/mutants_top

# EARLY CONSTRAINT CHECKS
early-sector: place-sector
	signoff run $(SECTOR_CONFIG) --early build/edt_sector/place.odb --out build/signoff/early_sector

early-top: synth-top
	signoff run $(TOP_CONFIG) --early build/edt_top/synth.v --out build/signoff/early_top

# SIGN-OFF
# Every level is built to GDS in order: the partition, its views from the routed database, then the top. The full
# runs write to build/signoff/NAME, where the top's levels check finds the partition's verdict, so the partition's
# run goes on beside the top's build and ends before the top's run starts. The project's checks and the hand-off
# views run side by side last, and all run even when a sign-off check fails, so that integration can start from
# the best database. SIGNOFF_FLAGS=--release applies the release bars to every sign-off run.
.PHONY: signoff handoff results

SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) final-sector
	$(MAKE) views-sector
	@mkdir -p build/signoff
	@status=0; top_built=1; \
	( signoff run $(SECTOR_CONFIG) $(SIGNOFF_FLAGS) > build/signoff/edt_sector.log 2>&1 ) & sector=$$!; \
	$(MAKE) final-top || top_built=0; \
	wait $$sector || status=1; \
	tail -n 40 build/signoff/edt_sector.log; \
	if [ $$top_built -eq 0 ]; then echo "signoff: the top did not build"; exit 1; fi; \
	signoff run $(TOP_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	( $(MAKE) checks > build/checks.log 2>&1 ) & checks=$$!; \
	$(MAKE) handoff || status=1; \
	wait $$checks || status=1; \
	tail -n 60 build/checks.log; \
	exit $$status

# MEASURED RESULTS
# doc/results.rst is generated from the sign-off runs and the checks' outputs of one run: make results RUN=name,
# with RESULTS_SIGNOFF naming another folder of sign-off runs, such as a release run's --out, and RESULTS_COMMIT
# the commit that the run built, which is the checkout's own unless named.
RUN ?= unnamed
RESULTS_SIGNOFF ?= build/signoff
RESULTS_COMMIT ?= $(shell git rev-parse --short HEAD)
results:
	scripts/results.py "$(RUN)" $(RESULTS_COMMIT) build $(RESULTS_SIGNOFF) > doc/results.rst.new
	mv doc/results.rst.new doc/results.rst

# HAND-OFF VIEWS
# One folder a level for chip integration, made from the signed-off databases and the sign-off runs' netlists
# and SPEF files. The standalone SDC of each mode and corner must time every endpoint as sign-off did, and the
# top's Liberty views are compared with flat timing of the same port paths. Three sessions run at a time.
HANDOFF ?= build/handoff
HANDOFF_SECTOR ?= build/edt_sector
HANDOFF_TOP ?= build/edt_top
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_JOBS ?= 3
HANDOFF_RUN = env HANDOFF_SECTOR_BUILD=$(HANDOFF_SECTOR) HANDOFF_TOP_BUILD=$(HANDOFF_TOP) \
  HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) HANDOFF_JOBS=$(HANDOFF_JOBS) \
  scripts/handoff.sh

.PHONY: handoff-bad

handoff:
	$(HANDOFF_RUN) $(HANDOFF)

# The bad input is the partition's mission SDC at the slow corner with the maximum output delay of one write-time
# port raised by 0.5 ns, a port off the worst path, so only the endpoint comparison can catch it.
HANDOFF_BAD := $(CHECKS_BUILD)/handoff_bad

handoff-bad:
	@[ -f $(HANDOFF)/edt_sector/edt_sector.func.slow.sdc ] || { echo "handoff-bad: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_BAD)
	sed -E '/ -max .*\[get_ports \{wr_time\[0\]\}\]$$/s/^set_output_delay 4\.000000 /set_output_delay 4.500000 /' \
	  $(HANDOFF)/edt_sector/edt_sector.func.slow.sdc > $(HANDOFF_BAD)/edt_sector.func.slow.sdc
	@! cmp -s $(HANDOFF)/edt_sector/edt_sector.func.slow.sdc $(HANDOFF_BAD)/edt_sector.func.slow.sdc || \
	  { echo "handoff-bad: the delay to change was not found"; exit 1; }
	$(call expect_failure,endpoints differ from sign-off,\
	  env HANDOFF_SECTOR_VIEWS=$(HANDOFF)/edt_sector HANDOFF_LEVEL=edt_sector HANDOFF_MODE=func HANDOFF_CORNER=slow \
	  HANDOFF_DIR=$(HANDOFF)/edt_sector HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)/edt_sector \
	  HANDOFF_SDC=$(HANDOFF_BAD)/edt_sector.func.slow.sdc HANDOFF_REPORT=$(HANDOFF_BAD)/hold.rpt \
	  sta -no_init -no_splash -threads 1 -exit scripts/sdc_check.tcl)

# The view check's bad input is the top's slow view with the hold arcs of tag_desc[0] lowered by 0.1 ns, so
# the view promises more hold slack at that port than the hierarchical and flat timing give.
VIEW_BAD := $(CHECKS_BUILD)/view_check_bad
VIEW_BAD_RUN = env HANDOFF_SECTOR_VIEWS=$(HANDOFF)/edt_sector HANDOFF_CORNER=slow HANDOFF_DIR=$(VIEW_BAD)/edt_top \
  VIEW_SDC=$(VIEW_BAD)/edt_top/edt_top.func.slow.sdc VIEW_OUT=$(VIEW_BAD)/view_check

.PHONY: view-check-bad

view-check-bad:
	@[ -f $(HANDOFF)/edt_top/edt_top_slow.lib ] || { echo "view-check-bad: run make handoff first"; exit 1; }
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)/edt_top
	@for file in $(HANDOFF)/edt_top/*; do ln -s $$(realpath $$file) $(VIEW_BAD)/edt_top/; done
	@rm $(VIEW_BAD)/edt_top/edt_top_slow.lib && cp $(HANDOFF)/edt_top/edt_top_slow.lib $(VIEW_BAD)/edt_top/
	tclsh tests/cases/view_check_bad.tcl $(VIEW_BAD)/edt_top/edt_top_slow.lib
	$(VIEW_BAD_RUN) VIEW_SIDE=view sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl > $(VIEW_BAD)/view.log
	$(VIEW_BAD_RUN) VIEW_SIDE=hier sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl > $(VIEW_BAD)/hier.log
	$(call expect_failure,tag_desc.* hold: view differs from flat,\
	  $(VIEW_BAD_RUN) VIEW_SIDE=flat sta -no_init -no_splash -threads 1 -exit scripts/view_check.tcl)

# CI
# Three lanes run side by side: each level's function checks, and the partition flow with the early checks. A lane runs its steps in order, every step runs even after a
# failure, and the summary counts them all.
CI_LANE_SECTOR := function-sector mutants-sector
CI_LANE_TOP := function-top mutants-top reset-sim reset-sim-bad lane-bench
CI_LANE_FLOW := synth-sector place-sector check-floorplan-sector check-flow-sector early-sector synth-top early-top

ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.result
	@for lane in "$(CI_LANE_SECTOR)" "$(CI_LANE_TOP)" "$(CI_LANE_FLOW)"; do \
	  ( for step in $$lane; do \
	      if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	        echo pass > build/ci/$$step.result; \
	      else \
	        echo fail > build/ci/$$step.result; \
	      fi; \
	    done ) & \
	done; \
	wait
	@passed=0; failed=0; failures=""; \
	for step in $(CI_LANE_SECTOR) $(CI_LANE_TOP) $(CI_LANE_FLOW); do \
	  echo "ci: $$step: $$(cat build/ci/$$step.result 2>/dev/null || echo missing)"; \
	  if [ "$$(cat build/ci/$$step.result 2>/dev/null)" = pass ]; then \
	    passed=$$((passed + 1)); tail -n 3 build/ci/$$step.log; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; tail -n 30 build/ci/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed$${failures:+ (}$${failures# }$${failures:+)}"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/*
