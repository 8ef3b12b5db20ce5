SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := ci

THREADS ?= 8
PERIOD := 8.6956
BUILD := build

OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS := yosys -q
PYTHON ?= python3
export FLOW_DIR := flow
export THREADS

COMMON := $(sort $(wildcard flow/common/*))
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# top and file list from designs/NAME.json where it exists
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# a stage reruns when the content of its inputs changes, not their dates, because its stamp is rewritten only on a change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

TILE := $(BUILD)/tile
TILE_SDC := constraints/rsmp_tile.func.sdc
TILE_SHIFT_SDC := constraints/rsmp_tile.shift.sdc
ifneq ($(wildcard designs/rsmp_tile.json),)
TILE_RTL ?= $(call design_files,designs/rsmp_tile.json)
else
TILE_RTL ?= rtl/rsmp_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
endif
TILE_ENV := BUILD_DIR=$(TILE) SDC=$(TILE_SDC)
TILE_CORNERS := slow typ fast

.PHONY: tile-synth tile-cells tile-floorplan tile-pdn tile-global-place tile-place tile-abstract ci-tile clean-tile
tile-synth: $(TILE)/1_synth.v
tile-cells: $(TILE)/1_synth.v
	$(PYTHON) scripts/cell_count.py $<
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-global-place: $(TILE)/4_1_global_place.odb
tile-place: $(TILE)/4_place.odb $(TILE)/rsmp_tile_place.png
tile-abstract: $(TILE)/abstract/rsmp_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/abstract/rsmp_tile_$(corner).lib)

# synthesis
$(TILE)/synth.stamp: FORCE
	$(call stamp,$(TILE_RTL) flow/synth.tcl $(COMMON),top=rsmp_tile period=$(PERIOD))

$(TILE)/1_synth.v: $(TILE)/synth.stamp
	DESIGN_TOP=rsmp_tile RTL_FILES="$(TILE_RTL)" CLOCK_PERIOD=$(PERIOD) BUILD_DIR=$(TILE) \
	  $(YOSYS) -l $(TILE)/1_synth.log -c flow/synth.tcl > /dev/null
	$(PYTHON) scripts/cell_count.py $@ | tee $(TILE)/synth_cells.rpt

# floorplan, pins and scan cells
$(TILE)/floorplan.stamp: FORCE | $(TILE)/1_synth.v
	$(call stamp,$(TILE)/1_synth.v flow/tile/floorplan.tcl $(COMMON),threads=$(THREADS))

$(TILE)/2_floorplan.odb: $(TILE)/floorplan.stamp
	$(TILE_ENV) $(OPENROAD) flow/tile/floorplan.tcl 2>&1 | tee $(TILE)/2_floorplan.log

# power grid
$(TILE)/pdn.stamp: FORCE | $(TILE)/2_floorplan.odb
	$(call stamp,$(TILE)/2_floorplan.odb flow/tile/pdn.tcl $(COMMON),threads=$(THREADS))

$(TILE)/3_pdn.odb: $(TILE)/pdn.stamp
	$(TILE_ENV) $(OPENROAD) flow/tile/pdn.tcl 2>&1 | tee $(TILE)/3_pdn.log

# placement
$(TILE)/global_place.stamp: FORCE | $(TILE)/3_pdn.odb
	$(call stamp,$(TILE)/3_pdn.odb flow/tile/global_place.tcl flow/tile/timing.tcl $(TILE_SDC) $(COMMON),threads=$(THREADS))

$(TILE)/4_1_global_place.odb: $(TILE)/global_place.stamp
	$(TILE_ENV) $(OPENROAD) flow/tile/global_place.tcl 2>&1 | tee $(TILE)/4_1_global_place.log

$(TILE)/place.stamp: FORCE | $(TILE)/4_1_global_place.odb
	$(call stamp,$(TILE)/4_1_global_place.odb flow/tile/place.tcl flow/tile/timing.tcl $(TILE_SDC) $(COMMON),threads=$(THREADS))

$(TILE)/4_place.odb: $(TILE)/place.stamp
	$(TILE_ENV) $(OPENROAD) flow/tile/place.tcl 2>&1 | tee $(TILE)/4_place.log

$(TILE)/rsmp_tile_place.png: $(TILE)/4_place.odb flow/tile/image.py
	klayout -b -r flow/tile/image.py -rd design=$(TILE)/4_place.def -rd output=$@ \
	  -rd lefs="$(PLATFORM_LEF)"

# abstract views of the placed tile, one corner a session, which let the top start before the tile is routed; the
# routed tile's views are written beside its final database
$(TILE)/abstract.stamp: FORCE | $(TILE)/4_place.odb
	$(call stamp,$(TILE)/4_place.odb flow/tile/abstract_lef.tcl flow/tile/timing_model.tcl flow/tile/timing.tcl $(TILE_SDC) $(COMMON),)

$(TILE)/abstract/rsmp_tile.lef: $(TILE)/abstract.stamp
	@mkdir -p $(@D)
	$(TILE_ENV) VIEW_DIR=$(@D) $(OPENROAD) flow/tile/abstract_lef.tcl 2>&1 | tee $(TILE)/5_abstract_lef.log

$(TILE)/abstract/rsmp_tile_%.lib: $(TILE)/abstract.stamp
	@mkdir -p $(@D)
	$(TILE_ENV) VIEW_DIR=$(@D) CORNERS=$* $(OPENROAD) flow/tile/timing_model.tcl 2>&1 | tee $(TILE)/5_timing_model_$*.log

# ci gate on the placed tile with its spare islands, in both modes
ci-tile: $(TILE)/4_place.odb
	ODB=$< SDC=$(TILE_SDC) $(OPENROAD) scripts/flow_gate.tcl 2>&1 | tee $(TILE)/gate_func.log
	ODB=$< SDC=$(TILE_SHIFT_SDC) $(OPENROAD) scripts/flow_gate.tcl 2>&1 | tee $(TILE)/gate_shift.log

clean-tile:
	rm -rf $(TILE)

include flow/tile/backend.mk
include flow/top/top.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/spares.mk

# every level from the sources to GDS, then the sign-off runs, the project's own checks and the hand-off views
# The checks name no database as a prerequisite, so under -j they would read whatever databases stand in the build
# folder. Each step therefore waits for the one before it.
.NOTPARALLEL: signoff
.PHONY: signoff
signoff: tile-signoff top-signoff agreement checks handoff spares antennas

# antenna diodes and ratios of both levels
.PHONY: antennas
antennas: $(TILE)/6_final_diodes.rpt $(TILE)/6_final_antenna_strict.rpt $(TOP)/6_final_diodes.rpt \
  $(TOP)/6_final_antenna_strict.rpt

# the flow's last read-back of each level against its sign-off's timing
.PHONY: agreement
agreement:
	$(PYTHON) scripts/timing_agreement.py $(TILE)/6_final_endpoints.tsv $(BUILD)/signoff/rsmp_tile \
	  > $(BUILD)/agreement_tile.rpt
	$(PYTHON) scripts/timing_agreement.py $(TOP)/6_final_endpoints.tsv $(BUILD)/signoff/rsmp_top \
	  > $(BUILD)/agreement_top.rpt
	head -n 10 $(BUILD)/agreement_tile.rpt $(BUILD)/agreement_top.rpt

# continuous integration
SIGNOFF := signoff run -j $(THREADS)
# a release run records its figures in runs/signoff.csv (make signoff SIGNOFF_RECORD=--record)
SIGNOFF_RECORD ?=
CI_STEPS := ci-lock ci-bench-tile ci-bench-top check-root-gates check-lane-proof ci-model check-xprop ci-tile ci-top early-tile early-top \
  ci-floorplan-tile ci-floorplan-top check-gating

.PHONY: ci ci-lock ci-bench-tile ci-bench-top ci-model early-tile early-top ci-floorplan-tile ci-floorplan-top check-xprop check-gating check-root-gates

# every step runs after a failure too, so that one run reports them all, and the exit status is the verdict
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory TILE_VIEWS=$(TILE)/abstract $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "ci: $$step $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock:
	signoff lock

ci-bench-tile:
	$(SIGNOFF) signoff/rsmp_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tile

ci-bench-top:
	$(SIGNOFF) signoff/rsmp_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/

early-tile: $(TILE)/4_1_global_place.odb
	$(SIGNOFF) signoff/rsmp_tile.toml --early $< --out $(BUILD)/signoff/rsmp_tile.early

# the tile views come first, because the top's synthesis stamp reads them
early-top: $(TILE_VIEW_FILES) $(TOP)/4_1_global_place.odb
	$(SIGNOFF) signoff/rsmp_top.toml --early $(TOP)/4_1_global_place.odb --out $(BUILD)/signoff/rsmp_top.early

# the check reads the database that enters placement, because its utilization target is the one before the repairs
# of timing-driven placement
ci-floorplan-tile: $(TILE)/3_pdn.odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/check_floorplan.log

# the top's keep-outs are judged on legal cells, so its check reads the detailed placement
ci-floorplan-top: $(TOP)/4_place.odb $(TOP)/3_tm2_spacing.log
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log
	grep -q '^PASS tm2_spacing' $(TOP)/3_tm2_spacing.log

# own checks
check-xprop:
	scripts/xcheck.sh $(BUILD)/xcheck

# the sign-off bench may not reach inside dut, so the root gates are checked around it on the RTL
check-root-gates:
	scripts/root_gates.sh $(BUILD)/root_gates

check-gating: $(TILE)/1_synth.v $(TOP)/1_synth.v
	$(PYTHON) scripts/gated_flops.py --block rsmp_tile=$(TILE)/1_synth.v $(TOP)/1_synth.v
