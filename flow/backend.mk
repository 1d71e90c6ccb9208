# ----------------------------------------------------------------------------
# backend.mk  Clock tree, routing, final views and ECO rules
# ----------------------------------------------------------------------------
# Included from the Makefile, which sets DESIGN, BUILD, OPENROAD, SETTINGS,
# SDC, PLACE and the content stamps.

CTS    := $(BUILD)/cts/$(DESIGN).odb
GROUTE := $(BUILD)/groute/$(DESIGN).odb
DROUTE := $(BUILD)/droute/$(DESIGN).odb
FINAL  := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
ECO_BUFFER := $(BUILD)/eco_buffer/$(DESIGN).odb
ECO    := $(BUILD)/eco/$(DESIGN).odb
ECO_GDS := $(BUILD)/eco/$(DESIGN).gds
KIT_ECO := $(BUILD)/kit_eco/manifest.txt
VIEWS  := $(BUILD)/views

VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_LIB     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_LIB_1G  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_1g_$(corner).lib)
VIEW_SDC     := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_SDC_1G  := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_1g_$(mode).sdc)
VIEW_FILES   := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v \
                $(VIEWS)/$(DESIGN).lef $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_LIB_1G) $(VIEW_SDC) $(VIEW_SDC_1G)

TIMED := /usr/bin/time -f "%e s, %M kB"

SOURCES_cts    := flow/cts.tcl flow/cts_shift.tcl flow/scenes.tcl $(SETTINGS) $(SDC)
SOURCES_groute := flow/groute.tcl flow/groute_shift.tcl flow/sram_clock.tcl flow/report.tcl flow/scenes.tcl $(SETTINGS) $(SDC)
SOURCES_droute := flow/droute.tcl $(SETTINGS)
SOURCES_final  := flow/final.tcl flow/stream.py $(SETTINGS)
SOURCES_views  := flow/views.tcl flow/liberty_view.tcl flow/sdc_view.tcl flow/eco_kit.tcl $(SETTINGS) $(SDC)
SOURCES_eco_buffer := flow/eco_buffer.tcl flow/eco_route.tcl flow/eco_splice.tcl tests/def_wire_diff.py \
                      flow/scenes.tcl $(SETTINGS) $(SDC)
SOURCES_eco    := flow/eco.tcl flow/eco_kit.tcl flow/scenes.tcl flow/stream.py $(SETTINGS) $(SDC)
SOURCES_kit_eco := flow/kit_eco.sh

STREAM = klayout -b -r flow/stream.py -rd tech=$(BUILD)/kit/klayout/asap7.lyt \
         -rd design=$(DESIGN) -rd cell_gds="$(wildcard $(BUILD)/kit/gds/*.gds)"

.PHONY: cts groute droute final eco_buffer eco views census judge-cts judge-groute

# Hold-repair passes in flow order, for checks/hold_census.tcl
CENSUS_STAGES := cts_func=$(BUILD)/cts/$(DESIGN)_func.odb cts_shift=$(CTS) \
                 groute=$(BUILD)/groute/$(DESIGN)_func.odb groute_shift=$(GROUTE)

# ============================================================================
# Clock tree and routing
# ============================================================================
cts: $(CTS)
$(CTS): $(PLACE) $(STAMPS)/cts.sum
	mkdir -p $(BUILD)/cts
	$(TIMED) $(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl
	$(TIMED) $(OPENROAD) -log $(BUILD)/cts/cts_shift.log flow/cts_shift.tcl

groute: $(GROUTE)
$(GROUTE): $(CTS) $(STAMPS)/groute.sum
	mkdir -p $(BUILD)/groute
	$(TIMED) $(OPENROAD) -log $(BUILD)/groute/groute.log flow/groute.tcl
	$(TIMED) $(OPENROAD) -log $(BUILD)/groute/groute_shift.log flow/groute_shift.tcl
	REPORT_STAGE=groute REPORT_MODE=shift $(OPENROAD) -log $(BUILD)/groute/report_shift.log flow/report.tcl

# A flow change is judged here, before routing: both modes at SS, TT and FF,
# one session each, and the hold-repair cells by class and pass
judge-cts: $(CTS)
	BUILD=$(BUILD) bash flow/judge.sh cts

judge-groute: $(GROUTE)
	BUILD=$(BUILD) bash flow/judge.sh groute

census: $(GROUTE)
	CENSUS_DB=$(GROUTE) CENSUS_STAGES="$(CENSUS_STAGES)" CENSUS_OUT=$(BUILD)/groute/hold_census.txt \
	    $(OPENROAD) checks/hold_census.tcl

droute: $(DROUTE)
$(DROUTE): $(GROUTE) $(STAMPS)/droute.sum
	mkdir -p $(BUILD)/droute
	$(TIMED) $(OPENROAD) -log $(BUILD)/droute/droute.log flow/droute.tcl

# ============================================================================
# Final database and GDS
# ============================================================================
final: $(FINAL) $(FINAL_GDS)
$(FINAL): $(DROUTE) $(STAMPS)/final.sum
	mkdir -p $(BUILD)/final
	$(TIMED) $(OPENROAD) -log $(BUILD)/final/final.log flow/final.tcl

$(FINAL_GDS): $(FINAL)
	$(STREAM) -rd def_file=$(BUILD)/final/$(DESIGN).def -rd out=$@

# ============================================================================
# ECO on the routed database
# ============================================================================
# The ECO stage makes the signed database: with nothing to repair it writes
# the final one again, so sign-off and the views always read build/eco.
# Metal-free: cells swap to a twin of another threshold voltage, whose RVT
# views are copied apart from the kit that every earlier stage reads.
$(KIT_ECO): $(STAMPS)/kit_eco.sum
	flow/kit_eco.sh $(BUILD)/kit_eco

# Nets over the slew limit first get a buffer and a detailed route of the
# touched nets alone, in a scratch session (flow/eco_route.tcl) whose wires
# are copied back; the swaps then read that database and its new extraction.
# With nothing to buffer the stage copies the final files, which keep their
# dates, so the outputs are touched to stay newer than the stage's stamp.
# ECO_SLEW_LIMIT lowers the buffering threshold (ps) to exercise the route
ECO_SLEW_LIMIT ?= 320
eco_buffer: $(ECO_BUFFER)
$(ECO_BUFFER): $(FINAL) $(STAMPS)/eco_buffer.sum
	mkdir -p $(BUILD)/eco_buffer
	ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) $(TIMED) $(OPENROAD) -log $(BUILD)/eco_buffer/eco_buffer.log flow/eco_buffer.tcl
	touch $@ $(BUILD)/eco_buffer/$(DESIGN).spef

eco: $(ECO) $(ECO_GDS)
$(ECO): $(ECO_BUFFER) $(KIT_ECO) $(STAMPS)/eco.sum
	mkdir -p $(BUILD)/eco
	ECO_MODE=func $(TIMED) $(OPENROAD) -log $(BUILD)/eco/eco_func.log flow/eco.tcl
	ECO_MODE=shift $(TIMED) $(OPENROAD) -log $(BUILD)/eco/eco_shift.log flow/eco.tcl

$(ECO_GDS): $(ECO)
	klayout -b -r flow/stream.py -rd tech=$(BUILD)/kit/klayout/asap7.lyt -rd design=$(DESIGN) \
	    -rd cell_gds="$$(echo $(BUILD)/kit/gds/*.gds $(BUILD)/kit_eco/gds/*.gds)" \
	    -rd extra_lef="$$(echo $(CURDIR)/$(BUILD)/kit_eco/lef/*.lef)" \
	    -rd def_file=$(BUILD)/eco/$(DESIGN).def -rd out=$@

# ============================================================================
# Hand-off views
# ============================================================================
views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(ECO_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v $(VIEWS)/$(DESIGN).lef $(VIEW_SPEF) &: $(ECO) $(STAMPS)/views.sum
	mkdir -p $(VIEWS)
	$(OPENROAD) -log $(VIEWS)/views.log flow/views.tcl

# Liberty and SDC of each speed grade, one corner or mode a session
$(VIEW_LIB): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef
	VIEW_GRADE=$(DESIGN) VIEW_CORNER=$* $(OPENROAD) -log $(VIEWS)/liberty_$*.log flow/liberty_view.tcl

$(VIEW_LIB_1G): $(VIEWS)/$(DESIGN)_1g_%.lib: $(VIEWS)/$(DESIGN)_%.spef
	VIEW_GRADE=$(DESIGN)_1g VIEW_CORNER=$* $(OPENROAD) -log $(VIEWS)/liberty_1g_$*.log flow/liberty_view.tcl

$(VIEW_SDC): $(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_SS.spef
	VIEW_GRADE=$(DESIGN) VIEW_MODE=$* $(OPENROAD) -log $(VIEWS)/sdc_$*.log flow/sdc_view.tcl

$(VIEW_SDC_1G): $(VIEWS)/$(DESIGN)_1g_%.sdc: $(VIEWS)/$(DESIGN)_SS.spef
	VIEW_GRADE=$(DESIGN)_1g VIEW_MODE=$* $(OPENROAD) -log $(VIEWS)/sdc_1g_$*.log flow/sdc_view.tcl
