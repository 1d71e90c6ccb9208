# ----------------------------------------------------------------------------
# Makefile  Dawn-GRF build from kit set-up to placement
# ----------------------------------------------------------------------------

DESIGN  := dawn_grf
BUILD   := build
THREADS ?= 8

export THREADS
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

OPENROAD := openroad -no_init -exit
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
SETTINGS := flow/settings.tcl flow/load.tcl

KIT       := $(BUILD)/kit/manifest.txt
SYNTH     := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
PLACE     := $(BUILD)/place/$(DESIGN).odb
GLOBAL    := $(BUILD)/place/$(DESIGN)_global.odb

.PHONY: all kit synth floorplan place ci-flow floorplan-check clean-flow

all: place

# ============================================================================
# Stages
# ============================================================================
kit: $(KIT)
$(KIT): flow/kit.sh
	flow/kit.sh $(BUILD)/kit

synth: $(SYNTH)
$(SYNTH): $(KIT) flow/synth.tcl flow/settings.tcl design.json $(RTL)
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(SYNTH) flow/floorplan.tcl flow/pdn.tcl $(SETTINGS) $(SDC)
	mkdir -p $(BUILD)/floorplan
	$(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

place: $(PLACE)
$(PLACE): $(FLOORPLAN) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC)
	mkdir -p $(BUILD)/place
	$(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl

# ============================================================================
# Continuous integration
# ============================================================================
# Through global placement and scan stitching, then the floorplan targets
$(GLOBAL): $(FLOORPLAN) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC)
	mkdir -p $(BUILD)/place
	PLACE_UNTIL=global $(OPENROAD) -log $(BUILD)/place/global.log flow/place.tcl

ci-flow: $(GLOBAL)
	FLOORPLAN_DB=$(GLOBAL) $(OPENROAD) checks/floorplan_check.tcl

floorplan-check: $(PLACE)
	FLOORPLAN_DB=$(PLACE) $(OPENROAD) checks/floorplan_check.tcl

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place
