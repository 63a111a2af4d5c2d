SHELL := bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= scan
NUM_CORES ?= 14
WORK_HOME := $(CURDIR)/build/flow
PLATFORM_NAME := asap7
DESIGN := sucrose_mfnr

RESULTS := $(WORK_HOME)/results/$(PLATFORM_NAME)/$(DESIGN)/$(FLOW_VARIANT)
OBJECTS := $(WORK_HOME)/objects/$(PLATFORM_NAME)/$(DESIGN)/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# SLVT is kept out of synthesis and left to timing repair, so that it goes only where a path needs it.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := $(FLOW_HOME) $(NUM_CORES) $(DONT_USE) $(SYNTH_DONT_USE) $(shell yosys -V; openroad -version)

# stage inputs
INPUTS_synth := $(RTL) constraints/sucrose_mfnr_func.sdc flow/config.mk
INPUTS_floorplan := flow/scripts/outline.tcl flow/scripts/scan_swap.tcl flow/scripts/macros.tcl flow/scripts/tapcell.tcl \
  flow/scripts/pdn.tcl
INPUTS_place := flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl flow/scripts/scan_enable.tcl
INPUTS_cts := flow/backend.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
INPUTS_route := flow/route.mk flow/scripts/pre_drt.tcl
INPUTS_eco := flow/scripts/eco.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_extract.tcl flow/scripts/spef_drop_nets.py
INPUTS_trim := flow/scripts/trim.tcl flow/scripts/eco_extract.tcl flow/scripts/spef_drop_nets.py
INPUTS_final :=

PREVIOUS_floorplan := synth
PREVIOUS_place := floorplan
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_eco := route
PREVIOUS_trim := eco
PREVIOUS_final := trim

.PHONY: all synth floorplan place cts route final eco trim ci-flow early check-floorplan clean FORCE
all: final

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
trim: $(STAMPS)/trim.done
final: $(STAMPS)/final.done

ci-flow: place check-floorplan early

# content stamps
# A key holds the hash of a stage's inputs and of the stage before it. It is rewritten only when that hash
# changes, so a fresh checkout with new file dates rebuilds nothing that is current.
$(STAMPS)/synth.key: FORCE
	@mkdir -p $(@D)
	@{ echo '$(SETTINGS)'; sha256sum $(INPUTS_synth); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.SECONDEXPANSION:
.PRECIOUS: $(STAMPS)/%.key
$(STAMPS)/%.key: $$(STAMPS)/$$(PREVIOUS_$$*).key FORCE
	@{ cat $(STAMPS)/$(PREVIOUS_$*).key; sha256sum /dev/null $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# flow stages
# A stage runs only when its key differs from the key of its last build, so a key whose content comes back
# to an earlier state with a new date rebuilds nothing.
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	cmp -s $< $@ || { $(ORFS) clean_synth && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth DONT_USE_CELLS='$(SYNTH_DONT_USE)'; }
	cp $< $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	cmp -s $< $@ || $(ORFS) do-floorplan
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done
	cmp -s $< $@ || $(ORFS) do-place
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	cmp -s $< $@ || $(ORFS) do-cts
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/cts.done
	cmp -s $< $@ || $(ORFS) do-route
	cp $< $@

# timing ECO on the routed database
# It moves the port registers towards the mean clock arrival, moves registers of far leaves to near ones and mends
# setup and hold on freshly extracted parasitics, then routes the block again and repairs once more on the new wires.
LOGS := $(WORK_HOME)/logs/$(PLATFORM_NAME)/$(DESIGN)/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/$(PLATFORM_NAME)/$(DESIGN)/$(FLOW_VARIANT)
ECO_ENV = FLOW_VARS=$(OBJECTS)/vars.tcl NUM_CORES=$(NUM_CORES) ECO_INPUT=$(RESULTS)/5_3_fillcell.odb \
  ECO_ROUTED=$(RESULTS)/5_4_eco_route.odb ECO_OUTPUT=$(RESULTS)/5_4_eco.odb ECO_SPEF=$(RESULTS)/5_4_eco.spef \
  ECO_DRC_REPORT=$(REPORTS)/5_4_eco_drc.rpt
$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done
	cmp -s $< $@ || { $(ORFS) vars && mkdir -p $(LOGS) $(REPORTS) && \
	  $(ECO_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log; }
	cp $< $@

# the clock edits alone, with their predicted arrivals, and nothing written but the SPEF
.PHONY: eco-plan
eco-plan: route
	$(ORFS) vars && mkdir -p $(LOGS) $(REPORTS)
	$(ECO_ENV) ECO_PLAN=1 ECO_SPEF=$(RESULTS)/5_4_eco_plan.spef \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco_plan.log

# clock trim on the ECO's routed database
# It moves registers that crowd a leaf or hang on a net above the leaves to a near leaf of their domain, gives a
# far port register a leaf of its own, repairs on the extracted wires and routes the changed nets again.
TRIM_ENV = FLOW_VARS=$(OBJECTS)/vars.tcl NUM_CORES=$(NUM_CORES) TRIM_INPUT=$(RESULTS)/5_4_eco.odb \
  TRIM_INPUT_SPEF=$(RESULTS)/5_4_eco.spef TRIM_OUTPUT=$(RESULTS)/5_5_trim.odb TRIM_SPEF=$(RESULTS)/5_5_trim.spef \
  TRIM_DRC_REPORT=$(REPORTS)/5_5_trim_drc.rpt
$(STAMPS)/trim.done: $(STAMPS)/trim.key $(STAMPS)/eco.done
	cmp -s $< $@ || { $(ORFS) vars && mkdir -p $(LOGS) $(REPORTS) && \
	  $(TRIM_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/trim.tcl 2>&1 | tee $(LOGS)/5_5_trim.log; }
	cp $< $@

# the trim's clock edits alone, with their predictions, and nothing written but the SPEF
.PHONY: trim-plan
trim-plan: eco
	$(ORFS) vars && mkdir -p $(LOGS) $(REPORTS)
	$(TRIM_ENV) TRIM_PLAN=1 TRIM_SPEF=$(RESULTS)/5_5_trim_plan.spef \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/trim.tcl 2>&1 | tee $(LOGS)/5_5_trim_plan.log

# The finishing steps read the route stage's database, which is the trim's from here on.
$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/trim.done
	cmp -s $< $@ || { cp $(RESULTS)/5_5_trim.odb $(RESULTS)/5_route.odb && $(ORFS) do-finish do-gds; }
	cp $< $@

# checks
check-floorplan: place
	$(ORFS) vars
	FLOW_VARS=$(OBJECTS)/vars.tcl PLACED_DB=$(RESULTS)/3_place.odb \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf $(WORK_HOME)

FORCE:

# project checks
.PHONY: ci bench four-state scan-shift vt-mix idle-power clock-report signoff views layout-image liberty-check lef-check vt-report
ci:
	scripts/ci.sh

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

four-state:
	scripts/four_state.sh

scan-shift: final
	scripts/scan_shift.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt

vt-mix: final
	DATABASE=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/vt_mix.tcl

# idle power at SS and TT
idle-power: final
	NUM_CORES=$(NUM_CORES) scripts/idle_power.sh $(RESULTS)/6_final.odb

clock-report: final
	$(ORFS) vars
	DATABASE=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef FLOW_VARS=$(OBJECTS)/vars.tcl \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/clock_report.tcl

signoff: final views vt-report
	mkdir -p build/signoff
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(NUM_CORES) | tee build/signoff/$(DESIGN).log || true
	$(MAKE) four-state scan-shift vt-mix clock-report liberty-check lef-check
	grep -q '^SIGNOFF PASS' build/signoff/$(DESIGN).log

# hand-off views, one session a corner
VIEWS := build/views
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The kit has a second, later SIMPLE_RVT_FF; the flow's fast corner reads the first, so the views do too.
view_libs = $(filter-out %_250407.lib.gz,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*)))) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

views: final
	mkdir -p $(VIEWS)
	grep -v set_driving_cell constraints/$(DESIGN)_func.sdc > $(VIEWS)/$(DESIGN)_view.sdc
	for corner in SS TT FF; do \
	  libs='$(call view_libs,SS)'; \
	  [ $$corner = TT ] && libs='$(call view_libs,TT)'; \
	  [ $$corner = FF ] && libs='$(call view_libs,FF)'; \
	  DATABASE=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	    VIEW_SDC=$(VIEWS)/$(DESIGN)_view.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/views.tcl; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(VIEWS)/

# view checks
# The Liberty views are held to the flat timing of the routed design at the slow and the fast corner.
VIEW_CHECK_CORNERS := SS FF
liberty-check: views
	failed=0; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  libs='$(call view_libs,SS)'; \
	  [ $$corner = TT ] && libs='$(call view_libs,TT)'; \
	  [ $$corner = FF ] && libs='$(call view_libs,FF)'; \
	  DATABASE=$(RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_LIB=$(VIEWS)/$(DESIGN)_$$corner.lib \
	    SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef VIEW_SDC=$(VIEWS)/$(DESIGN)_view.sdc \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/liberty_check.tcl || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "liberty_check: PASS"; else echo "liberty_check: FAIL"; exit 1; fi

lef-check: views
	LEF=$(VIEWS)/$(DESIGN).lef DATABASE=$(RESULTS)/6_final.odb \
	  openroad -python -no_splash -exit scripts/lef_check.py

# Vt mix report of the hand-off, with cells by unit and leakage by flavour at SS and TT
vt-report: final
	mkdir -p $(VIEWS)
	LEAKAGE_CORNERS='SS TT' LEAKAGE_LIBS_SS='$(call view_libs,SS)' LEAKAGE_LIBS_TT='$(call view_libs,TT)' \
	  DATABASE=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/vt_mix.tcl \
	  > $(VIEWS)/$(DESIGN)_vt_mix.log
	grep -E '^(vt_mix:|  )' $(VIEWS)/$(DESIGN)_vt_mix.log | sed 's|$(CURDIR)/||' > $(VIEWS)/$(DESIGN)_vt_mix.rpt
	cat $(VIEWS)/$(DESIGN)_vt_mix.rpt
	grep -q '^vt_mix: PASS' $(VIEWS)/$(DESIGN)_vt_mix.rpt

# layout picture for the README
layout-image: final
	klayout -zz -r scripts/layout_image.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=doc/layout.png
