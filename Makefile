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
INPUTS_synth := $(RTL) constraints/sucrose_mfnr_func.sdc constraints/sucrose_mfnr_flow.sdc flow/config.mk
INPUTS_floorplan := flow/scripts/outline.tcl flow/scripts/scan_swap.tcl flow/scripts/macros.tcl flow/scripts/tapcell.tcl \
  flow/scripts/pdn.tcl
INPUTS_place := flow/scripts/scan_stitch.tcl flow/scripts/pins.tcl
INPUTS_cts := flow/backend.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_balance.tcl \
  flow/scripts/hold_cells.tcl \
  flow/scripts/scan_restitch.tcl
INPUTS_route := flow/route.mk flow/scripts/pre_drt.tcl flow/scripts/pre_grt.tcl flow/scripts/hold_cells.tcl
INPUTS_eco := flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/hold_cells.tcl flow/scripts/port_registers.tcl
INPUTS_vt := flow/scripts/eco_vt.tcl flow/scripts/port_registers.tcl
INPUTS_final :=

PREVIOUS_floorplan := synth
PREVIOUS_place := floorplan
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_eco := route
PREVIOUS_vt := eco
PREVIOUS_final := vt

.PHONY: all synth floorplan place cts route final eco vt ci-flow early check-floorplan clean FORCE
all: final

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
vt: $(STAMPS)/vt.done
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
# One round of setup and hold repair on extracted wires, then a detailed route of every net from its guide (the
# incremental route of the changed nets stopped on pins without access point: see flow/scripts/eco.tcl).
LOGS := $(WORK_HOME)/logs/$(PLATFORM_NAME)/$(DESIGN)/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/$(PLATFORM_NAME)/$(DESIGN)/$(FLOW_VARIANT)
ECO_ENV = FLOW_VARS=$(OBJECTS)/vars.tcl NUM_CORES=$(NUM_CORES) ECO_INPUT=$(RESULTS)/5_3_fillcell.odb \
  ECO_OUTPUT=$(RESULTS)/5_4_eco.odb ECO_SPEF=$(RESULTS)/5_4_eco.spef ECO_DRC_REPORT=$(REPORTS)/5_4_eco_drc.rpt
$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done
	cmp -s $< $@ || { $(ORFS) vars && mkdir -p $(LOGS) $(REPORTS) && \
	  $(ECO_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log; }
	cp $< $@

# Setup paths still under the margin on the ECO's extracted wires go to a faster threshold voltage. The swap keeps
# every wire, so the ECO's SPEF stays valid.
VT_ENV = FLOW_VARS=$(OBJECTS)/vars.tcl NUM_CORES=$(NUM_CORES) VT_INPUT=$(RESULTS)/5_4_eco.odb \
  VT_SPEF=$(RESULTS)/5_4_eco.spef VT_OUTPUT=$(RESULTS)/5_5_eco_vt.odb
$(STAMPS)/vt.done: $(STAMPS)/vt.key $(STAMPS)/eco.done
	cmp -s $< $@ || { $(ORFS) vars && mkdir -p $(LOGS) && \
	  $(VT_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/eco_vt.tcl 2>&1 | tee $(LOGS)/5_5_eco_vt.log; }
	cp $< $@

# The finishing steps read the route stage's database, which is the ECO's from here on.
$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/vt.done
	cmp -s $< $@ || { cp $(RESULTS)/5_5_eco_vt.odb $(RESULTS)/5_route.odb && $(ORFS) do-finish do-gds; }
	cp $< $@

# checks
check-floorplan: place
	$(ORFS) vars
	FLOW_VARS=$(OBJECTS)/vars.tcl FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(RESULTS)/3_place.odb \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf $(WORK_HOME)

FORCE:

# project checks
.PHONY: ci bench four-state scan-shift vt-mix idle-power clock-report signoff views layout-image liberty-check lef-check vt-report scan-en-report
ci:
	scripts/ci.sh

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

four-state:
	scripts/four_state.sh

scan-shift: final
	scripts/scan_shift.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains_tree.txt

vt-mix: final
	DATABASE=$(RESULTS)/6_final.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/vt_mix.tcl

# idle power at SS and TT
idle-power: final
	NUM_CORES=$(NUM_CORES) scripts/idle_power.sh $(RESULTS)/6_final.odb

clock-report: final
	$(ORFS) vars
	DATABASE=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef FLOW_VARS=$(OBJECTS)/vars.tcl \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/clock_report.tcl

signoff: final $(STAMPS)/views.done vt-report
	mkdir -p build/signoff
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(NUM_CORES) | tee build/signoff/$(DESIGN).log || true
	$(MAKE) four-state scan-shift vt-mix clock-report liberty-check lef-check scan-en-report
	grep -q '^SIGNOFF PASS' build/signoff/$(DESIGN).log

# hand-off views, one session a corner
VIEWS := build/views
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The kit has a second, later SIMPLE_RVT_FF; the flow's fast corner reads the first, so the views do too.
view_libs = $(filter-out %_250407.lib.gz,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*)))) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

# The views are written again only when their key changes, like a flow stage. The checks below name the phony
# target, so that 'make -o views' keeps views that a test has altered.
INPUTS_views := scripts/views.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc \
  $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(sort $(call view_libs,SS) $(call view_libs,TT) $(call view_libs,FF))
PREVIOUS_views := final

views: $(STAMPS)/views.done

$(STAMPS)/views.done: $(STAMPS)/views.key $(STAMPS)/final.done
	cmp -s $< $@ || { mkdir -p $(VIEWS) && \
	  grep -v set_driving_cell constraints/$(DESIGN)_func.sdc > $(VIEWS)/$(DESIGN)_view.sdc && \
	  for corner in SS TT FF; do \
	    libs='$(call view_libs,SS)'; \
	    [ $$corner = TT ] && libs='$(call view_libs,TT)'; \
	    [ $$corner = FF ] && libs='$(call view_libs,FF)'; \
	    DATABASE=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" \
	      VIEW_SDC=$(VIEWS)/$(DESIGN)_view.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	      openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/views.tcl || exit 1; \
	  done && \
	  cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds && \
	  cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v && \
	  cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(VIEWS)/; }
	cp $< $@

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

# paths from scan_en in the shift mode, at the slow and the fast corner, on the views' extraction
scan-en-report: views
	for corner in SS FF; do \
	  libs='$(call view_libs,SS)'; \
	  [ $$corner = FF ] && libs='$(call view_libs,FF)'; \
	  DATABASE=$(RESULTS)/6_final.odb VIEW_CORNER=$$corner VIEW_LIBS="$$libs" SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    SDC=constraints/$(DESIGN)_shift.sdc openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	    scripts/scan_en_report.tcl || exit 1; \
	done 2>&1 | tee $(VIEWS)/$(DESIGN)_scan_en.rpt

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
	openroad -python -exit -threads 2 scripts/layout_cells.py $(RESULTS)/6_final.odb $(RESULTS)/layout_cells.txt
	klayout -zz -r scripts/layout_image.py -rd cells=$(RESULTS)/layout_cells.txt -rd image=doc/layout.png