SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := ci

THREADS ?= 4
PERIOD := 8.6956
BUILD := build

OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS := yosys -q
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

.PHONY: tile-synth tile-floorplan tile-pdn tile-global-place tile-place tile-abstract ci-tile clean-tile
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-global-place: $(TILE)/4_1_global_place.odb
tile-place: $(TILE)/4_place.odb $(TILE)/rsmp_tile_place.png
tile-abstract: $(TILE)/rsmp_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/rsmp_tile_$(corner).lib)

# synthesis
$(TILE)/synth.stamp: FORCE
	$(call stamp,$(TILE_RTL) flow/synth.tcl $(COMMON),top=rsmp_tile period=$(PERIOD))

$(TILE)/1_synth.v: $(TILE)/synth.stamp
	DESIGN_TOP=rsmp_tile RTL_FILES="$(TILE_RTL)" CLOCK_PERIOD=$(PERIOD) BUILD_DIR=$(TILE) \
	  $(YOSYS) -l $(TILE)/1_synth.log -c flow/synth.tcl > /dev/null
	@grep -A3 "Chip area" $(TILE)/synth_stat.rpt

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

# abstract views, one corner a session
$(TILE)/abstract.stamp: FORCE | $(TILE)/4_place.odb
	$(call stamp,$(TILE)/4_place.odb flow/tile/abstract_lef.tcl flow/tile/timing_model.tcl flow/tile/timing.tcl $(TILE_SDC) $(COMMON),)

$(TILE)/rsmp_tile.lef: $(TILE)/abstract.stamp
	$(TILE_ENV) $(OPENROAD) flow/tile/abstract_lef.tcl 2>&1 | tee $(TILE)/5_abstract_lef.log

$(TILE)/rsmp_tile_%.lib: $(TILE)/abstract.stamp
	$(TILE_ENV) CORNERS=$* $(OPENROAD) flow/tile/timing_model.tcl 2>&1 | tee $(TILE)/5_timing_model_$*.log

# ci gate through global placement, in both modes
ci-tile: $(TILE)/4_1_global_place.odb
	ODB=$< SDC=$(TILE_SDC) $(OPENROAD) scripts/flow_gate.tcl 2>&1 | tee $(TILE)/gate_func.log
	ODB=$< SDC=$(TILE_SHIFT_SDC) $(OPENROAD) scripts/flow_gate.tcl 2>&1 | tee $(TILE)/gate_shift.log

clean-tile:
	rm -rf $(TILE)

include flow/top/top.mk

# continuous integration
SIGNOFF := signoff run -j $(THREADS)

.PHONY: ci ci-bench early-tile early-top
ci: ci-bench ci-tile early-tile ci-top early-top

ci-bench:
	$(SIGNOFF) signoff/rsmp_top.toml --only lock,design,bench --out $(BUILD)/signoff/rsmp_top.bench

early-tile: $(TILE)/4_1_global_place.odb
	$(SIGNOFF) signoff/rsmp_tile.toml --early $< --out $(BUILD)/signoff/rsmp_tile.early

early-top: $(TOP)/4_1_global_place.odb
	$(SIGNOFF) signoff/rsmp_top.toml --early $< --out $(BUILD)/signoff/rsmp_top.early
