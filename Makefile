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
# Every level is built to GDS in order: the partition, its views from the routed database, then the top.
# The full runs write to build/signoff/NAME, where the top's levels check finds the partition's verdict.
.PHONY: signoff handoff

signoff:
	$(MAKE) final-sector
	$(MAKE) views-sector
	$(MAKE) final-top
	signoff run $(SECTOR_CONFIG)
	signoff run $(TOP_CONFIG)
	$(MAKE) checks

# HAND-OFF VIEWS
# GDS, netlist, SPEF and per-mode SDC of both levels, and the partition's LEF and Liberty, in one folder a level.
HANDOFF := build/handoff

handoff:
	@for file in build/edt_sector/final.gds build/edt_sector/final.v build/edt_sector/final.spef \
	    build/edt_sector/views/edt_sector.lef build/edt_sector/views/edt_sector_slow.lib \
	    build/edt_sector/views/edt_sector_typ.lib build/edt_sector/views/edt_sector_fast.lib \
	    build/edt_top/final.gds build/edt_top/final.v build/edt_top/final.spef; do \
	  [ -f $$file ] || { echo "handoff: missing $$file (run make signoff)"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/edt_sector $(HANDOFF)/edt_top
	cp build/edt_sector/final.gds build/edt_sector/final.v build/edt_sector/final.spef $(HANDOFF)/edt_sector/
	cp build/edt_sector/views/edt_sector.lef build/edt_sector/views/edt_sector_*.lib $(HANDOFF)/edt_sector/
	cp constraints/edt_sector.func.sdc constraints/edt_sector.shift.sdc $(HANDOFF)/edt_sector/
	cp build/edt_top/final.gds build/edt_top/final.v build/edt_top/final.spef $(HANDOFF)/edt_top/
	cp constraints/edt_top.func.sdc constraints/edt_top.shift.sdc $(HANDOFF)/edt_top/

# CI
# Three lanes run side by side: each level's function checks, and the partition flow with the early checks.
# A lane runs its steps in order, every step runs even after a failure, and the summary counts them all.
CI_LANE_SECTOR := function-sector mutants-sector
CI_LANE_TOP := function-top mutants-top reset-sim reset-sim-bad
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
