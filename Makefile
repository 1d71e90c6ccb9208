# ----------------------------------------------------------------------------
# Makefile  Dawn-GRF build, flow, checks and sign-off
# ----------------------------------------------------------------------------

DESIGN  := dawn_grf
BUILD   := build
THREADS ?= 8
JOBS    ?= 8

export THREADS
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

OPENROAD := openroad -no_init -exit
LEVELS   := $(DESIGN) $(DESIGN)_1g
SIGNOFF  := signoff run signoff/$(DESIGN).toml -j $(JOBS)
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := $(foreach level,$(LEVELS),constraints/$(level)_func.sdc constraints/$(level)_shift.sdc)
SETTINGS := flow/settings.tcl flow/load.tcl

KIT       := $(BUILD)/kit/manifest.txt
SYNTH     := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
PLACE     := $(BUILD)/place/$(DESIGN).odb
GLOBAL    := $(BUILD)/place/$(DESIGN)_global.odb

.PHONY: all kit synth floorplan place ci ci-flow ci-signoff ci-checks early floorplan-check \
        bench model hazard order reset-race sustained checks signoff clean-flow FORCE

all: place

# ============================================================================
# Content stamps
# ============================================================================
# build/ outlives the checkout, whose files all get new dates, so every stage
# waits on a checksum of its sources. A stamp is rewritten only when the
# checksum changes, and only then is the stage made again.
STAMPS := $(BUILD)/stamps

SOURCES_kit       := flow/kit.sh
SOURCES_synth     := flow/synth.tcl flow/settings.tcl design.json $(RTL)
SOURCES_floorplan := flow/floorplan.tcl flow/pdn.tcl $(SETTINGS) $(SDC)
SOURCES_place     := flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC)

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ============================================================================
# Stages
# ============================================================================
kit: $(KIT)
$(KIT): $(STAMPS)/kit.sum
	flow/kit.sh $(BUILD)/kit

synth: $(SYNTH)
$(SYNTH): $(KIT) $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(SYNTH) $(STAMPS)/floorplan.sum
	mkdir -p $(BUILD)/floorplan
	$(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

place: $(PLACE)
$(PLACE): $(FLOORPLAN) $(STAMPS)/place.sum
	mkdir -p $(BUILD)/place
	$(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl

include flow/backend.mk

# ============================================================================
# Function: bench, coverage, mutants, protocol models
# ============================================================================
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff-bench

model:
	bash model/run.sh

# Write-back hazard bench, and the faults of the hazard logic it must catch
hazard:
	bash tests/hazard.sh
	bash tests/hazard_mutants.sh

# A release just before a grant, a release held back by an operation of the
# dispatched slot, and a register-port reset at the end of the clearing, with
# the faults each must catch
order:
	bash tests/order.sh
	bash tests/order.sh planted

# The workload run with lanes that hold operands while write-backs are
# overdue. Release 1.2 misses its 0.8 (design review row G6), so it stays out
# of CI as a listed miss.
sustained:
	bash tests/sustained.sh

# Review row R23: no core reset term in register-port completion. The planted
# term, generated from the RTL, must be caught as that fault, not as a failed
# synthesis.
reset-race: $(KIT)
	bash tests/reset_race.sh
	@mkdir -p $(BUILD)/reset_race
	@grep -c "assign access_pending *= request_sync & access_active & ~regs_ack_level;" rtl/grf_regs.sv | grep -qx 1 || \
	    { echo "FAIL reset_race: the completion term of rtl/grf_regs.sv was not found once"; exit 1; }
	@sed 's/\(assign access_pending *= request_sync & access_active & ~regs_ack_level\);/\1 \& core_reset_n;/' \
	    rtl/grf_regs.sv > $(BUILD)/reset_race/regs_reset_term.sv
	@RESET_RACE_REGS=$(BUILD)/reset_race/regs_reset_term.sv bash tests/reset_race.sh > $(BUILD)/reset_race/mutant.log 2>&1; \
	if grep -q "core_reset_n reaches" $(BUILD)/reset_race/mutant.log; then \
	    echo "reset_race: planted core reset term caught"; \
	else \
	    cat $(BUILD)/reset_race/mutant.log; echo "FAIL reset_race: planted core reset term not caught"; exit 1; \
	fi

# ============================================================================
# Continuous integration
# ============================================================================
# Through global placement and scan stitching, then the floorplan targets
$(GLOBAL): $(FLOORPLAN) $(STAMPS)/place.sum
	mkdir -p $(BUILD)/place
	PLACE_UNTIL=global $(OPENROAD) -log $(BUILD)/place/global.log flow/place.tcl

ci-flow: $(GLOBAL)
	FLOORPLAN_DB=$(GLOBAL) $(OPENROAD) checks/floorplan_check.tcl

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

early: $(GLOBAL)
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(JOBS) --early $(GLOBAL) --out $(BUILD)/signoff-early-$$level || status=1; \
	done; \
	exit $$status

# The own checks that read the RTL alone, the kit set-up's refusal and the
# self-tests of the ECO wire comparison and the hold-cell census, and the
# structural check of review row R23
ci-checks: $(KIT)
	bash checks/four_state.sh
	bash checks/macro_clock_gate.sh
	bash tests/hazard.sh
	$(MAKE) order
	$(MAKE) reset-race
	bash tests/kit_refusal.sh
	bash tests/def_wire_diff.sh
	bash tests/hold_census.sh

ci: ci-signoff ci-flow early ci-checks

floorplan-check: $(PLACE)
	FLOORPLAN_DB=$(PLACE) $(OPENROAD) checks/floorplan_check.tcl

# ============================================================================
# Sign-off
# ============================================================================
# The project's own scripts cover what the sign-off command does not measure.
# Every one runs, and the rule fails if any did. The final stage's GDS is
# among the files that no_withdrawn_shape reads.
checks: $(ECO_GDS) $(FINAL_GDS) views
	@status=0; \
	FLOORPLAN_DB=$(ECO) $(OPENROAD) checks/floorplan_check.tcl || status=1; \
	CHECK_DB=$(ECO) $(OPENROAD) checks/instance_count.tcl || status=1; \
	CHECK_DB=$(ECO) $(OPENROAD) checks/vt_share.tcl || status=1; \
	CHECK_DB=$(ECO) $(OPENROAD) checks/clock_report.tcl || status=1; \
	CENSUS_DB=$(ECO) CENSUS_STAGES="$(CENSUS_STAGES)" CENSUS_OUT=$(BUILD)/eco/hold_census.txt \
	    $(OPENROAD) checks/hold_census.tcl || status=1; \
	bash checks/no_withdrawn_shape.sh || status=1; \
	bash checks/scan_shift.sh $(BUILD)/views/$(DESIGN).v || status=1; \
	bash checks/four_state.sh || status=1; \
	bash checks/macro_clock_gate.sh || status=1; \
	exit $$status

# Both speed grades are judged on the one database, side by side with half
# the jobs each. The own checks run whatever the verdicts, and the rule fails
# if any does.
LEVEL_JOBS = $(shell echo $$(( ($(JOBS) + 1) / 2 )))

# make runs a rule in /bin/sh, where $(jobs -p) lists no job (the command
# substitution is a subshell of its own): keep each run's process number and
# wait for each. Run c10's make ended before its two runs did, with their
# verdicts still to come, until this was mended.
signoff: $(ECO_GDS) views
	@status=0; pids=""; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(LEVEL_JOBS) > $(BUILD)/signoff-$$level.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do echo "== $$level"; tail -n 60 $(BUILD)/signoff-$$level.log; done; \
	$(MAKE) checks || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/stamps
