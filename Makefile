# Collective retransmission engine build

SHELL := /bin/bash
.DEFAULT_GOAL := all
include tools/tools.mk
include model/Makefile.inc
include tb/Makefile.inc

SLICE := build/rtx_slice
TOP := build/rtx_top
design_files = $(shell python3 scripts/design_files.py designs/$(1).json)
FLOW_COMMON := flow/common.tcl tools/layout_hooks.tcl tools/tools.mk

# Inputs of every layout stage after the floorplan: level
# Settings of a later stage leave the database before it unchanged, so each stage hashes
# the level's settings and constraints itself.
back_end_inputs = flow/$(1)/config.tcl constraints/$(1).sdc constraints/$(1)_func.sdc $(FLOW_COMMON) \
  $(if $(filter rtx_top,$(1)),$(SLICE_VIEWS))

.PHONY: all synth-slice floorplan-slice place-slice cts-slice route-slice finish-slice gds-slice abstract-slice \
  synth-top floorplan-top place-top cts-top route-top finish-top gds-top abstract-top \
  ci-flow equiv-slice early check-floorplan check-floorplan-fails check-floorplan-top check-floorplan-top-fails check-bumps check-bumps-fails pictures \
  ci ci-function flat-timing signoff figures FORCE
.DELETE_ON_ERROR:

all: place-slice place-top

# Hash a stage's inputs
# The signature changes only when the content of an input does, so a stage runs again
# for a real change and never for a newer date alone.
define input_signature
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Time a stage
define timed
@start=$$(date +%s); $(1); status=$$?; \
  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(@D)/runtimes.txt; exit $$status
endef

# Slice synthesis
$(SLICE)/synth.sig: designs/rtx_slice.json $(call design_files,rtx_slice) tools/synth.tcl \
  constraints/rtx_slice.sdc constraints/rtx_slice_func.sdc FORCE
	$(input_signature)

$(SLICE)/synth.v: $(SLICE)/synth.sig
	@echo "synthesis of the slice"
	$(call timed,$(call synthesize,rtx_slice,designs/rtx_slice.json,$(SLICE)),synth)
	@tail -1 $(SLICE)/synth_cells.txt >/dev/null; grep -m1 "cells" $(SLICE)/synth_cells.txt

synth-slice: $(SLICE)/synth.v

# Slice floorplan and power grid
$(SLICE)/floorplan.sig: $(SLICE)/synth.v flow/floorplan.tcl flow/rtx_slice/config.tcl \
  constraints/rtx_slice.sdc constraints/rtx_slice_func.sdc $(FLOW_COMMON) FORCE
	$(input_signature)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sig
	$(call timed,$(call layout_stage,rtx_slice,floorplan),floorplan)

$(SLICE)/pdn.sig: $(SLICE)/floorplan.odb flow/pdn.tcl $(call back_end_inputs,rtx_slice) FORCE
	$(input_signature)

$(SLICE)/pdn.odb: $(SLICE)/pdn.sig
	$(call timed,$(call layout_stage,rtx_slice,pdn),pdn)

floorplan-slice: $(SLICE)/pdn.odb

# Slice scan and placement
$(SLICE)/scan.sig: $(SLICE)/pdn.odb flow/scan.tcl $(call back_end_inputs,rtx_slice) FORCE
	$(input_signature)

$(SLICE)/scan.odb: $(SLICE)/scan.sig
	$(call timed,$(call layout_stage,rtx_slice,scan),scan)

$(SLICE)/place.sig: $(SLICE)/scan.odb flow/place.tcl $(call back_end_inputs,rtx_slice) FORCE
	$(input_signature)

$(SLICE)/place.odb: $(SLICE)/place.sig
	$(call timed,$(call layout_stage,rtx_slice,place),place)
	@cat $(SLICE)/reports/place_summary.txt

place-slice: $(SLICE)/place.odb

# Layout stage of a level behind placement: level, stage, previous stage, summary
define layout_step
build/$(1)/$(2).sig: build/$(1)/$(3).odb flow/$(2).tcl $(call back_end_inputs,$(1)) FORCE
	$$(input_signature)

build/$(1)/$(2).odb: build/$(1)/$(2).sig
	$$(call timed,$$(call layout_stage,$(1),$(2)),$(2))
	@cat build/$(1)/reports/$(4)_summary.txt
endef

# Back end of a level
# The clock tree, routing, ECO, finish, GDS and abstract stages of a placed level:
# level, its macros' LEF files, their GDS files and the names of cells that may have no
# layout. A stage runs again when its script, the level's settings or constraints, or
# the stage before it change.
define back_end
$(eval $(call layout_step,$(1),cts,place,cts))
$(eval $(call layout_step,$(1),route,cts,detailed_route))
$(eval $(call layout_step,$(1),eco,route,eco))
$(eval $(call layout_step,$(1),finish,eco,finish))

build/$(1)/gds.sig: build/$(1)/finish.odb scripts/gds_merge.py $(2) $(3) tools/tools.mk FORCE
	$$(input_signature)

build/$(1)/$(1).gds: build/$(1)/gds.sig
	@echo "GDS of $(1)"
	$$(call timed,$$(call gds_merge,$(1),$(2),$(3),$(4)),gds)

# The views are written in one session a corner, since with several corners loaded
# every view would get the slow corner's clock-to-output.
build/$(1)/abstract.sig: build/$(1)/finish.odb flow/abstract.tcl constraints/$(1)_views.sdc $(call back_end_inputs,$(1)) FORCE
	$$(input_signature)

build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_ss.lib build/$(1)/abstract/$(1)_tt.lib \
  build/$(1)/abstract/$(1)_ff.lib &: build/$(1)/abstract.sig
	$$(call timed,$$(call layout_stage,$(1),abstract,SS),abstract_ss)
	$$(call timed,$$(call layout_stage,$(1),abstract,TT),abstract_tt)
	$$(call timed,$$(call layout_stage,$(1),abstract,FF),abstract_ff)
endef

# Slice back end
# The memories ship no layout and stay empty cells in the GDS.
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
$(eval $(call back_end,rtx_slice,$(SLICE_MACRO_LEFS),,fake.*))

cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
finish-slice: $(SLICE)/finish.odb
gds-slice: $(SLICE)/rtx_slice.gds
abstract-slice: $(SLICE)/abstract/rtx_slice.lef

# Top synthesis
# The slices stay black boxes here; the top's layout reads their abstracts.
$(TOP)/synth.sig: designs/rtx_top.json $(call design_files,rtx_top) tools/synth.tcl \
  constraints/rtx_top.sdc constraints/rtx_top_func.sdc FORCE
	$(input_signature)

$(TOP)/synth.v: $(TOP)/synth.sig
	@echo "synthesis of the top"
	$(call timed,$(call synthesize,rtx_top,designs/rtx_top.json,$(TOP)),synth)
	@grep -m1 "cells" $(TOP)/synth_cells.txt

synth-top: $(TOP)/synth.v

# Top floorplan and power grid
# The top reads the routed slice's views, one Liberty file a corner.
SLICE_VIEWS := $(SLICE)/abstract/rtx_slice.lef $(foreach corner,ss tt ff,$(SLICE)/abstract/rtx_slice_$(corner).lib)

$(TOP)/floorplan.sig: $(TOP)/synth.v $(SLICE_VIEWS) flow/floorplan.tcl flow/rtx_top/config.tcl \
  flow/rtx_top/stack.tcl flow/rtx_top/macros.tcl flow/rtx_top/pins.tcl \
  constraints/rtx_top.sdc constraints/rtx_top_func.sdc $(FLOW_COMMON) FORCE
	$(input_signature)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sig
	$(call timed,$(call layout_stage,rtx_top,floorplan),floorplan)

$(TOP)/pdn.sig: $(TOP)/floorplan.odb flow/pdn.tcl $(call back_end_inputs,rtx_top) FORCE
	$(input_signature)

$(TOP)/pdn.odb: $(TOP)/pdn.sig
	$(call timed,$(call layout_stage,rtx_top,pdn),pdn)

floorplan-top: $(TOP)/pdn.odb

# Top scan and placement
$(TOP)/scan.sig: $(TOP)/pdn.odb flow/scan.tcl $(call back_end_inputs,rtx_top) FORCE
	$(input_signature)

$(TOP)/scan.odb: $(TOP)/scan.sig
	$(call timed,$(call layout_stage,rtx_top,scan),scan)

$(TOP)/place.sig: $(TOP)/scan.odb flow/place.tcl $(call back_end_inputs,rtx_top) FORCE
	$(input_signature)

$(TOP)/place.odb: $(TOP)/place.sig
	$(call timed,$(call layout_stage,rtx_top,place),place)
	@cat $(TOP)/reports/place_summary.txt

place-top: $(TOP)/place.odb

# Top back end
# The slices come in as their routed views and their own GDS; the memories inside them
# have no layout.
$(eval $(call back_end,rtx_top,$(SLICE)/abstract/rtx_slice.lef,$(SLICE)/rtx_slice.gds,fake.*))

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/finish.odb
gds-top: $(TOP)/rtx_top.gds
abstract-top: $(TOP)/abstract/rtx_top.lef

# Hand-off views of both levels
# The GDS, LEF, Liberty views and SPEF are the flow's own and are copied. The netlists and
# each mode's constraints as timed are written from the finished layout, one session a
# corner and mode, since the mean clock arrival picks the port budgets' reference
# register afresh at each corner. The manifest names the commit, marked when the tree
# has changes, and is written only when the LEF matches the layout and every timing
# view times the scan ports.
HANDOFF := build/handoff
.PHONY: handoff

define handoff_views
$(HANDOFF)/$(1).sig: build/$(1)/finish.odb flow/handoff.tcl \
  $(foreach mode,func shift mbist,constraints/$(1)_$(mode).sdc) $(call back_end_inputs,$(1)) FORCE
	$$(input_signature)

$(HANDOFF)/$(1).done: $(HANDOFF)/$(1).sig
	@$$(foreach corner,SS TT FF,$$(foreach mode,func shift mbist,echo "hand-off: $(1) $$(mode) constraints at $$(corner)" && \
	  { FLOW_MODE=$$(mode) FLOW_HANDOFF=$(HANDOFF)/$(1) $$(call layout_stage,$(1),handoff,$$(corner)); } && \
	  mv build/$(1)/handoff_$$(corner).log build/$(1)/handoff_$$(mode)_$$(corner).log && )) touch $$@
endef
$(eval $(call handoff_views,rtx_slice))
$(eval $(call handoff_views,rtx_top))

handoff: $(SLICE)/rtx_slice.gds $(TOP)/rtx_top.gds $(SLICE)/abstract/rtx_slice.lef $(TOP)/abstract/rtx_top.lef \
  $(HANDOFF)/rtx_slice.done $(HANDOFF)/rtx_top.done
	python3 scripts/handoff.py --out $(HANDOFF) --level rtx_slice=$(SLICE) --level rtx_top=$(TOP) --shift-report rtx_top

# Flat timing of both levels
# Each corner and mode runs in a session of its own on the final netlists and the
# parasitics of the top and of each slice copy; the first failure stops the target.
flat-timing: $(TOP)/finish.v $(SLICE)/finish.v \
  $(foreach corner,ss tt ff,$(TOP)/spef/rtx_top_$(corner).spef $(SLICE)/spef/rtx_slice_$(corner).spef)
	@$(foreach corner,SS TT FF,$(foreach mode,func shift mbist,echo "flat timing of $(corner) $(mode)" && \
	  { $(call flat_timing,$(corner),$(mode),$(TOP),$(SLICE)); } && )) true

# Own figures on the routed levels
# Idle-to-full power and the storm activity from the testbench, SLVT share, slice
# utilization, the top's floorplan and channels, the summed static drop at 1.25 times
# storm power, and the drop maps of both levels. Every part runs, and the target fails
# at the end, naming each part that failed.
ROUTED_VIEWS := --slice-lef $(SLICE)/abstract/rtx_slice.lef --slice-lib $(SLICE)/abstract/rtx_slice_tt.lib
figures: $(TOP)/rtx_top.gds $(SLICE)/rtx_slice.gds
	@failed=""; \
	python3 scripts/idle_power.py --top-netlist $(TOP)/finish.v --slice-netlist $(SLICE)/finish.v \
	  --top-def $(TOP)/finish.def --slice-def $(SLICE)/finish.def $(ROUTED_VIEWS) --threads $(THREADS) \
	  || failed="$$failed idle-power"; \
	python3 scripts/vt_share.py --slice-def $(SLICE)/finish.def --top-def $(TOP)/finish.def --lef-dir $(PLATFORM_DIR)/lef \
	  || failed="$$failed slvt"; \
	python3 scripts/metrics.py --def $(SLICE)/place.def --lef-dir $(PLATFORM_DIR)/lef || failed="$$failed utilization"; \
	python3 scripts/check_floorplan.py --level rtx_top --def $(TOP)/place.def --floorplan-def $(TOP)/scan.def \
	  --config flow/rtx_top/config.tcl --lef-dir $(PLATFORM_DIR)/lef --lef $(SLICE)/abstract/rtx_slice.lef \
	  || failed="$$failed top-floorplan"; \
	if python3 scripts/ir_drop.py --top-def $(TOP)/finish.def --slice-def $(SLICE)/finish.def $(ROUTED_VIEWS) \
	  --threads $(THREADS); then \
	  for level in rtx_top rtx_slice; do \
	    python3 scripts/ir_map.py --level $$level --out build/metrics/ir_maps || failed="$$failed ir-map-$$level"; \
	  done; \
	else failed="$$failed summed-drop ir-maps"; fi; \
	if [ -n "$$failed" ]; then echo "figures: failed:$$failed"; exit 1; fi; echo "figures: every part ran and passed"

# Whole sign-off from a clean checkout
# Both levels go to GDS and their views; the committed bump sources must be those of the
# top's grid. The sign-off command then judges the slice and the top, and flat timing,
# the scan and four-state simulations and the own figures follow. Every part runs, and
# the target fails if any part failed.
signoff: $(TOP)/abstract/rtx_top.lef $(SLICE)/abstract/rtx_slice.lef $(TOP)/rtx_top.gds $(SLICE)/rtx_slice.gds
	@failed=""; \
	$(MAKE) --no-print-directory check-bumps || failed="$$failed bumps"; \
	signoff run signoff/rtx_slice.toml || failed="$$failed slice"; \
	signoff run signoff/rtx_top.toml || failed="$$failed top"; \
	for goal in flat-timing scan-sim-slice scan-sim-top xcheck figures; do \
	  $(MAKE) --no-print-directory $$goal || failed="$$failed $$goal"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every part ran and passed"

# Integration flow
# The slice through placement; the place stage fails on an unconstrained endpoint, an
# illegal macro or an unconnected supply, and every stage on a constraint that matches nothing.
ci-flow: place-slice check-floorplan

# Equivalence of the slice's placed netlist
equiv-slice: $(SLICE)/place.odb
	@echo "equivalence of the placed slice against the RTL"
	@$(call equivalence,rtx_slice,$(SLICE)/place.v)

# Early sign-off of constraints and taps
# Both levels run, and the target fails if either fails.
early: $(SLICE)/place.odb $(TOP)/synth.v
	signoff validate signoff/rtx_slice.toml
	signoff validate signoff/rtx_top.toml
	status=0; \
	signoff run signoff/rtx_slice.toml --early $(SLICE)/place.def --out build/signoff/rtx_slice.early || status=1; \
	if [ -f $(TOP)/place.def ]; then top_input=$(TOP)/place.def; else top_input=$(TOP)/synth.v; fi; \
	signoff run signoff/rtx_top.toml --early $$top_input --out build/signoff/rtx_top.early || status=1; \
	exit $$status

# Floorplan and scan targets
check-floorplan: $(SLICE)/place.odb
	python3 scripts/check_floorplan.py --level rtx_slice --def $(SLICE)/place.def \
	  --floorplan-def $(SLICE)/scan.def --config flow/rtx_slice/config.tcl --lef-dir $(PLATFORM_DIR)/lef

check-floorplan-top: $(TOP)/place.odb
	python3 scripts/check_floorplan.py --level rtx_top --def $(TOP)/place.def \
	  --floorplan-def $(TOP)/scan.def --config flow/rtx_top/config.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --lef $(SLICE)/abstract/rtx_slice.lef

# Show that the top's check fails on the first outline, 1.41 times as tall as wide
check-floorplan-top-fails: $(TOP)/place.odb
	@sed -f tests/cases/top_outline_1_41.sed $(TOP)/place.def > $(TOP)/place_bad_outline.def
	@if python3 scripts/check_floorplan.py --level rtx_top --def $(TOP)/place_bad_outline.def \
	  --floorplan-def $(TOP)/scan.def --config flow/rtx_top/config.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  --lef $(SLICE)/abstract/rtx_slice.lef > $(TOP)/check_bad.log 2>&1; then cat $(TOP)/check_bad.log; \
	  echo "check-floorplan-top passed a bad outline"; exit 1; \
	else grep "FAIL outline" $(TOP)/check_bad.log || { cat $(TOP)/check_bad.log; echo "the outline line did not fail"; exit 1; }; \
	  echo "check-floorplan-top rejected the bad outline as it should"; fi

# Bump sources of the top's drop analysis
# The committed table must be the one that the top's grid gives, the header line with its
# command aside. The bumps follow the die, whose width follows the slice's, and the
# slice's width follows its cell area: a change to the RTL can move them.
BUMPS_TABLE := signoff/rtx_top.power.toml
check-bumps: $(TOP)/place.odb
	@python3 scripts/power_bumps.py --def $(TOP)/place.def -o $(TOP)/power.toml
	@if cmp -s <(tail -n +2 $(TOP)/power.toml) <(tail -n +2 $(BUMPS_TABLE)); then \
	  echo "check-bumps: $(BUMPS_TABLE) is the table of the top's grid"; \
	else diff <(tail -n +2 $(TOP)/power.toml) <(tail -n +2 $(BUMPS_TABLE)) | head -20; \
	  echo "check-bumps: FAIL $(BUMPS_TABLE) differs from the top's grid;" \
	    "write it with python3 scripts/power_bumps.py --def $(TOP)/place.def -o signoff/rtx_top.power.toml"; \
	  exit 1; fi

# Show that the bump check fails on a table with one source point moved off the straps
check-bumps-fails: $(TOP)/place.odb
	@sed -f tests/cases/power_table_moved_point.sed signoff/rtx_top.power.toml > $(TOP)/power_bad.toml
	@if $(MAKE) --no-print-directory check-bumps BUMPS_TABLE=$(TOP)/power_bad.toml > $(TOP)/check_bumps_bad.log 2>&1; then \
	  cat $(TOP)/check_bumps_bad.log; echo "check-bumps passed a bad table"; exit 1; \
	else grep "FAIL" $(TOP)/check_bumps_bad.log || { cat $(TOP)/check_bumps_bad.log; echo "the check did not fail on the table"; exit 1; }; \
	  echo "check-bumps rejected the bad table as it should"; fi

# Show that the check fails on a bad input
check-floorplan-fails: $(SLICE)/place.odb
	@if python3 scripts/check_floorplan.py --level rtx_slice --def $(SLICE)/place.def \
	  --floorplan-def $(SLICE)/scan.def --config tests/cases/slice_config_m7.tcl --lef-dir $(PLATFORM_DIR)/lef \
	  > $(SLICE)/check_bad.log 2>&1; then cat $(SLICE)/check_bad.log; echo "check-floorplan passed a bad input"; exit 1; \
	else grep "FAIL" $(SLICE)/check_bad.log; echo "check-floorplan rejected the bad input as it should"; fi

# Function checks of the sign-off command: both levels' RTL, testbench and mutants
ci-function:
	signoff run signoff/rtx_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top
	signoff run signoff/rtx_slice.toml --only lock,design,bench --out build/signoff/ci_slice

# Everything that runs on each landing
ci:
	.ci/run

# Layout pictures
pictures: $(SLICE)/place.odb
	$(call picture,rtx_slice)
	if [ -f $(SLICE)/finish.def ]; then FLOW_STAGE=finish $(call picture,rtx_slice); fi
	if [ -f $(TOP)/place.def ]; then $(call picture,rtx_top); fi
	if [ -f $(TOP)/finish.def ]; then FLOW_STAGE=finish $(call picture,rtx_top); fi

FORCE:
