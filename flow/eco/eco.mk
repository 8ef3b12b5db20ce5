ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src

# The change is given by its patches on rtl/ and tb/ (make eco ECO_PATCHES="..."), and main holds none between
# changes. Its sign-off configuration is written with the change.
ECO_PATCHES ?=
ECO_CONFIG ?= signoff/rsmp_top_eco.toml

ifneq ($(filter eco eco-% $(ECO)/%,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCHES)),)
$(error no change given: set ECO_PATCHES to the change's patches on rtl/ and tb/)
endif
endif

ifneq ($(filter eco-signoff,$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_CONFIG)),)
$(error the change has no sign-off configuration: $(ECO_CONFIG) is missing)
endif
endif

# changed sources: a copy of the frozen RTL and benches with the patches applied
$(ECO)/src.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*)) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied $(ECO)/rsmp_top.json

# design description of the changed copy, for its own simulations and its sign-off configuration
$(ECO)/rsmp_top.json: $(ECO_SRC)/applied designs/rsmp_top.json
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	  copy = lambda paths: [sys.argv[2] + "/" + path for path in paths]; \
	  design["files"], bench["files"], bench["inc"] = copy(design["files"]), copy(bench["files"]), copy(bench["inc"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/rsmp_top.json $(ECO_SRC) $@

# synthesis of the changed RTL with the frozen script; the tiles are the start's
ECO_RTL = $(addprefix $(ECO_SRC)/,$(filter-out rtl/tile/%,$(call design_files,designs/rsmp_top.json)))

$(ECO)/synth.stamp: FORCE | $(ECO_SRC)/applied $(TILE_VIEW_FILES)
	$(call stamp,$(ECO_RTL) $(TILE_VIEWS)/rsmp_tile_slow.lib flow/synth.tcl flow/top/synth.tcl $(COMMON),top=rsmp_top period=$(PERIOD))

$(ECO)/1_synth.v: $(ECO)/synth.stamp | $(TILE_VIEW_FILES)
	DESIGN_TOP=rsmp_top RTL_FILES="$(ECO_RTL)" CLOCK_PERIOD=$(PERIOD) \
	  BUILD_DIR=$(ECO) TILE_VIEWS=$(TILE_VIEWS) $(YOSYS) -l $(ECO)/1_synth.log -c flow/top/synth.tcl > /dev/null
	@grep -A3 "Chip area" $(ECO)/synth_stat.rpt

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# The ECO is made on the start's final database, whose build is the frozen flow's. Its stages rerun when the
# content of the start or of the change changes.
ECO_TOP := $(ECO)/top
ECO_START := $(TOP)
ECO_ENV = BUILD_DIR=$(ECO_TOP) SDC=$(TOP_SDC) TILE_VIEWS=$(TILE_VIEWS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO)/patch.tcl
PLATFORM_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LIBS := $(PLATFORM_LIB_SLOW) $(foreach macro,$(TOP_MACROS),$(wildcard $(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_slow_*.lib)) \
  $(TILE_VIEWS)/rsmp_tile_slow.lib
ECO_SPEFS := $(ECO_TOP)/6_final_slow.spef $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final_fast.spef

# registers whose function changed, and the gates of their cones in the changed netlist
$(ECO)/cones.stamp: FORCE | $(ECO)/1_synth.v $(ECO_START)/6_final.odb
	$(call stamp,$(ECO)/1_synth.v $(ECO_START)/1_synth.v $(ECO_START)/6_final.v flow/eco/cones.py,)

$(ECO)/patch.tcl: $(ECO)/cones.stamp
	for netlist in start:$(ECO_START)/1_synth.v changed:$(ECO)/1_synth.v; do \
	  $(YOSYS) -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $${netlist#*:}; write_json $(ECO)/$${netlist%%:*}.json"; \
	done
	$(PYTHON) flow/eco/cones.py --start $(ECO)/start.json --changed $(ECO)/changed.json --liberty $(PLATFORM_LIB_SLOW) \
	  --final $(ECO_START)/6_final.v --patch $@ --report $(ECO)/cones.rpt --proof $(ECO)/cones.smt2

# the change on the start's routed database: edit and place, route the touched nets, repair their timing
$(ECO_TOP)/apply.stamp: FORCE | $(ECO)/patch.tcl $(ECO_START)/6_final.odb
	$(call stamp,$(ECO)/patch.tcl $(ECO_START)/6_final.odb $(ECO_START)/6_final.v flow/eco/apply.tcl $(TOP_BACKEND),threads=$(THREADS))

$(ECO_TOP)/eco_1_edit.odb: $(ECO_TOP)/apply.stamp
	$(ECO_ENV) $(OPENROAD) flow/eco/apply.tcl 2>&1 | tee $(ECO_TOP)/eco_1_edit.log

$(ECO_TOP)/eco_2_route.odb: $(ECO_TOP)/eco_1_edit.odb flow/eco/route.tcl flow/eco/routing.tcl
	$(ECO_ENV) $(OPENROAD) flow/eco/route.tcl 2>&1 | tee $(ECO_TOP)/eco_2_route.log

# Four timing rounds, each on the extraction of the database before it; a round after timing is met only writes
# the database again. On the first build of release 1.3 two rounds left the count clear 0.24 ns short.
$(ECO_TOP)/eco_3_timing_1.odb: $(ECO_TOP)/eco_2_route.odb flow/eco/timing.tcl flow/eco/routing.tcl
	ECO_ROUND=1 $(ECO_ENV) $(OPENROAD) flow/eco/timing.tcl 2>&1 | tee $(ECO_TOP)/eco_3_timing_1.log

$(ECO_TOP)/eco_3_timing_2.odb: $(ECO_TOP)/eco_3_timing_1.odb
	ECO_ROUND=2 $(ECO_ENV) $(OPENROAD) flow/eco/timing.tcl 2>&1 | tee $(ECO_TOP)/eco_3_timing_2.log

$(ECO_TOP)/eco_3_timing_3.odb: $(ECO_TOP)/eco_3_timing_2.odb
	ECO_ROUND=3 $(ECO_ENV) $(OPENROAD) flow/eco/timing.tcl 2>&1 | tee $(ECO_TOP)/eco_3_timing_3.log

$(ECO_TOP)/eco_3_timing_4.odb: $(ECO_TOP)/eco_3_timing_3.odb
	ECO_ROUND=4 $(ECO_ENV) $(OPENROAD) flow/eco/timing.tcl 2>&1 | tee $(ECO_TOP)/eco_3_timing_4.log

$(ECO_TOP)/5_4_eco.odb: $(ECO_TOP)/eco_3_timing_4.odb
	cp $< $@

# fill, final database and stream with the frozen flow's scripts
$(ECO_TOP)/5_5_fill.odb: $(ECO_TOP)/5_4_eco.odb flow/top/fill.tcl
	$(ECO_ENV) $(OPENROAD) flow/top/fill.tcl 2>&1 | tee $(ECO_TOP)/5_5_fill.log

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_SPEFS) &: $(ECO_TOP)/5_5_fill.odb flow/top/final.tcl
	$(ECO_ENV) $(OPENROAD) flow/top/final.tcl 2>&1 | tee $(ECO_TOP)/6_final.log

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(TILE_VIEWS)/6_final.gds flow/top/stream.py
	klayout -b -r flow/top/stream.py -rd design=$(ECO_TOP)/6_final.def -rd top=rsmp_top -rd output=$@ \
	  -rd lefs="$(abspath $(PLATFORM_LEF) $(SRAM_LEFS) $(TILE_VIEWS)/rsmp_tile.lef)" \
	  -rd layer_map=$(KIT)/libs.tech/klayout/tech/sg13g2.map \
	  -rd cells_gds=$(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds -rd macro_gds="$(SRAM_GDS)" \
	  -rd block_gds=$(abspath $(TILE_VIEWS)/6_final.gds) 2>&1 | tee $(ECO_TOP)/6_stream.log

$(ECO_TOP)/6_final_sram_antennas.rpt: $(ECO_TOP)/6_final.odb flow/top/sram_antennas.tcl
	SRAM_ANTENNA_DB=$< SRAM_ANTENNA_REPORT=$@ $(OPENROAD) flow/top/sram_antennas.tcl > $(ECO_TOP)/6_sram_antennas.log 2>&1
	tail -n 1 $(ECO_TOP)/6_sram_antennas.log

.PHONY: eco eco-signoff eco-checks
eco: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final_sram_antennas.rpt $(ECO_TOP)/rsmp_top_eco.png

eco-signoff: eco $(ECO)/1_synth.v $(ECO)/rsmp_top.json
	$(SIGNOFF) $(ECO_CONFIG) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/rsmp_top_eco

# the project's own checks on the change: the simulations of the changed RTL and bench, then the layout checks on
# the changed top with the start's tile
ECO_SIMULATION := DESIGN_JSON=$(ECO)/rsmp_top.json BENCH_DIR=$(ECO_SRC)/tb

eco-checks: $(ECO)/rsmp_top.json
	$(ECO_SIMULATION) scripts/xcheck.sh $(ECO)/checks/xcheck
	$(ECO_SIMULATION) scripts/root_gates.sh $(ECO)/checks/root_gates
	$(PYTHON) scripts/gated_flops.py --block rsmp_tile=$(TILE)/6_final.v $(ECO_TOP)/6_final.v
	$(MAKE) --no-print-directory TOP=$(ECO_TOP) CHECKS=$(ECO)/checks check-scan-top check-flat-timing check-idle-power \
	  check-floorplan-top check-tm2-spacing

# hand-off views of the changed top, as the frozen top's are made
ECO_HANDOFF := $(ECO)/handoff/rsmp_top
ECO_HANDOFF_LOGS := $(ECO)/handoff/logs
ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF)/,rsmp_top.gds rsmp_top.lef rsmp_top.v rsmp_top_physical.v \
  rsmp_top_max.spef rsmp_top_min.spef) \
  $(foreach corner,$(TILE_CORNERS),$(ECO_HANDOFF)/rsmp_top_$(corner).lib) \
  $(foreach mode,$(MODES),$(ECO_HANDOFF)/rsmp_top_$(mode).sdc)
ECO_TOP_ENV = BUILD_DIR=$(ECO_TOP) SDC=$(TOP_SDC) TILE_VIEWS=$(TILE_VIEWS)
eco_spef = $(if $(filter typ,$(1)),$(ECO_TOP)/6_final.spef,$(ECO_TOP)/6_final_$(1).spef)

$(ECO_HANDOFF)/rsmp_top.gds: $(ECO_TOP)/6_final.gds
	@mkdir -p $(@D)
	ln -f $< $@

$(ECO_HANDOFF)/rsmp_top_max.spef: $(ECO_TOP)/6_final_slow.spef
	@mkdir -p $(@D)
	ln -f $< $@

$(ECO_HANDOFF)/rsmp_top_min.spef: $(ECO_TOP)/6_final_fast.spef
	@mkdir -p $(@D)
	ln -f $< $@

$(ECO_HANDOFF)/rsmp_top.lef: $(ECO_TOP)/6_final.odb flow/top/abstract_lef.tcl $(TOP_SCRIPTS)
	@mkdir -p $(@D) $(ECO_HANDOFF_LOGS)
	$(ECO_TOP_ENV) VIEW_DIR=$(@D) $(OPENROAD) flow/top/abstract_lef.tcl 2>&1 | tee $(ECO_HANDOFF_LOGS)/lef_top.log

$(ECO_HANDOFF)/rsmp_top.v $(ECO_HANDOFF)/rsmp_top_physical.v &: $(ECO_TOP)/6_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(ECO_HANDOFF_LOGS)
	ODB=$< LOGICAL=$(ECO_HANDOFF)/rsmp_top.v PHYSICAL=$(ECO_HANDOFF)/rsmp_top_physical.v \
	  $(OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(ECO_HANDOFF_LOGS)/netlist_top.log

$(ECO_HANDOFF)/rsmp_top_%.sdc: constraints/rsmp_top.%.sdc $(ECO_TOP)/6_final.odb $(ECO_SPEFS) $(TILE_VIEW_FILES) \
  flow/top/constraints.tcl $(TOP_SCRIPTS)
	@mkdir -p $(@D) $(ECO_HANDOFF_LOGS)
	$(ECO_TOP_ENV) SDC=$< OUTPUT=$@ $(OPENROAD) flow/top/constraints.tcl 2>&1 | tee $(ECO_HANDOFF_LOGS)/sdc_top_$*.log
	$(call sdc_stands_alone,$@)

$(ECO_HANDOFF)/rsmp_top_%.lib: $(ECO_TOP)/6_final.odb $(ECO_SPEFS) $(TILE_VIEWS)/rsmp_tile_%.lib \
  $(HANDOFF_WORK)/rsmp_top_model.sdc flow/top/liberty.tcl $(TOP_SCRIPTS)
	@mkdir -p $(@D) $(ECO_HANDOFF_LOGS)
	$(ECO_TOP_ENV) SDC=$(HANDOFF_WORK)/rsmp_top_model.sdc SPEF=$(call eco_spef,$*) CORNERS=$* VIEW_DIR=$(@D) \
	  $(OPENROAD) flow/top/liberty.tcl 2>&1 | tee $(ECO_HANDOFF_LOGS)/liberty_top_$*.log

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_VIEWS)

# picture of the changed top with the change's cells in red
$(ECO_TOP)/rsmp_top_eco.png: $(ECO_TOP)/6_final.odb flow/eco/image.tcl flow/eco/picture.py
	BUILD_DIR=$(ECO_TOP) $(OPENROAD) flow/eco/image.tcl > $(ECO_TOP)/6_image.log 2>&1
	$(PYTHON) flow/eco/picture.py $(ECO_TOP)/eco_cells.tsv $@
