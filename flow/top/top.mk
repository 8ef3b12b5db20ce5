TOP := $(BUILD)/top
TOP_SDC := constraints/rsmp_top.func.sdc
TOP_SHIFT_SDC := constraints/rsmp_top.shift.sdc
TOP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TILE_VIEWS ?= $(TILE)
TILE_VIEW_FILES := $(TILE_VIEWS)/rsmp_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/rsmp_tile_$(corner).lib)

# the tile's own RTL stays out of the top's synthesis
ifneq ($(wildcard designs/rsmp_top.json),)
TOP_RTL ?= $(filter-out rtl/tile/%,$(call design_files,designs/rsmp_top.json))
else
TOP_RTL ?= rtl/rsmp_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
endif
TOP_ENV := BUILD_DIR=$(TOP) SDC=$(TOP_SDC) TILE_VIEWS=$(TILE_VIEWS)
TOP_SCRIPTS := flow/top/setup.tcl $(COMMON)

.PHONY: top-synth top-floorplan top-pdn top-global-place top-place top-report ci-top clean-top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb $(TOP)/3_tm2_spacing.log
top-global-place: $(TOP)/4_1_global_place.odb
top-place: $(TOP)/4_place.odb
top-report: $(TOP)/reports/4_summary.rpt

# synthesis
$(TOP)/synth.stamp: FORCE | $(TILE_VIEW_FILES)
	$(call stamp,$(TOP_RTL) $(TILE_VIEWS)/rsmp_tile_slow.lib flow/synth.tcl flow/top/synth.tcl $(COMMON),top=rsmp_top period=$(PERIOD))

$(TOP)/1_synth.v: $(TOP)/synth.stamp | $(TILE_VIEW_FILES)
	DESIGN_TOP=rsmp_top RTL_FILES="$(TOP_RTL)" CLOCK_PERIOD=$(PERIOD) \
	  BUILD_DIR=$(TOP) TILE_VIEWS=$(TILE_VIEWS) $(YOSYS) -l $(TOP)/1_synth.log -c flow/top/synth.tcl > /dev/null
	@grep -A3 "Chip area" $(TOP)/synth_stat.rpt

# floorplan, macros, pins and scan cells
$(TOP)/floorplan.stamp: FORCE | $(TOP)/1_synth.v
	$(call stamp,$(TOP)/1_synth.v $(TILE_VIEW_FILES) $(TOP_SDC) flow/top/floorplan.tcl $(TOP_SCRIPTS),threads=$(THREADS))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log

# power grid
$(TOP)/pdn.stamp: FORCE | $(TOP)/2_floorplan.odb
	$(call stamp,$(TOP)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SCRIPTS),threads=$(THREADS))

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP)/3_pdn.log

$(TOP)/3_tm2_spacing.log: $(TOP)/pdn.stamp scripts/check_tm2_spacing.tcl | $(TOP)/3_pdn.odb
	DB=$(TOP)/3_pdn.odb $(OPENROAD) scripts/check_tm2_spacing.tcl 2>&1 | tee $@.new
	@mv $@.new $@

# placement
$(TOP)/global_place.stamp: FORCE | $(TOP)/3_pdn.odb
	$(call stamp,$(TOP)/3_pdn.odb $(TOP_SDC) flow/top/place_global.tcl $(TOP_SCRIPTS),threads=$(THREADS))

$(TOP)/4_1_global_place.odb: $(TOP)/global_place.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/place_global.tcl 2>&1 | tee $(TOP)/4_1_global_place.log

$(TOP)/place.stamp: FORCE | $(TOP)/4_1_global_place.odb
	$(call stamp,$(TOP)/4_1_global_place.odb $(TOP_SDC) flow/top/place_detail.tcl $(TOP_SCRIPTS),threads=$(THREADS))

$(TOP)/4_place.odb: $(TOP)/place.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/place_detail.tcl 2>&1 | tee $(TOP)/4_place.log

# timing at the slow corner, utilization and the layout picture
$(TOP)/reports/4_summary.rpt: $(TOP)/place.stamp flow/top/report.tcl | $(TOP)/4_place.odb
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) $(OPENROAD) flow/top/report.tcl 2>&1 | tee $(TOP)/4_report.log

# ci gate on the placed top, in both modes
TOP_GATE_ENV := MACROS="$(TOP_MACROS)" BLOCK_LEFS=$(TILE_VIEWS)/rsmp_tile.lef BLOCK_LIBS=$(TILE_VIEWS)/rsmp_tile_slow.lib

ci-top: $(TOP)/4_place.odb
	$(TOP_GATE_ENV) ODB=$< SDC=$(TOP_SDC) $(OPENROAD) scripts/flow_gate.tcl 2>&1 | tee $(TOP)/gate_func.log
	$(TOP_GATE_ENV) ODB=$< SDC=$(TOP_SHIFT_SDC) $(OPENROAD) scripts/flow_gate.tcl 2>&1 | tee $(TOP)/gate_shift.log

clean-top:
	rm -rf $(TOP)

include flow/top/backend.mk
