ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src

# The change is given by its patches on rtl/ and tb/ and by its edit of the start's database (ECO_CHANGE, a Tcl
# script and the taps that it queries). Its sign-off configuration is written with the change.
ECO_PATCHES ?= eco/access_error.patch eco/access_error_bench.patch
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

# The ECO is made on the start's final database, whose build is the frozen flow's, in metal alone: it rewires
# spare cells and routes only the nets that it touches, with every other net's wires held. Its stages rerun when
# the content of the start or of the change changes.
ECO_CHANGE ?= eco/access_error
ECO_TOP := $(ECO)/top
ECO_START := $(TOP)
ECO_ARRIVALS := $(ECO_START)/spare_arrivals_slow.csv $(ECO_START)/spare_arrivals_fast.csv
ECO_ENV = BUILD_DIR=$(ECO_TOP) SDC=$(TOP_SDC) TILE_VIEWS=$(TILE_VIEWS) ODB=$(ECO_START)/6_final.odb \
  CHANGE=$(ECO_CHANGE).tcl ECO_TAPS=$(ECO)/taps.tcl ECO_FREE_PINS=$(ECO)/free_pins.txt ECO_ARRIVALS="$(ECO_ARRIVALS)"
PLATFORM_LIB_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LIBS := $(PLATFORM_LIB_SLOW) $(foreach macro,$(TOP_MACROS),$(wildcard $(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_slow_*.lib)) \
  $(TILE_VIEWS)/rsmp_tile_slow.lib
ECO_SPEFS := $(ECO_TOP)/6_final_slow.spef $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final_fast.spef

# nets of the start that the change taps, found by their function
$(ECO)/taps.stamp: FORCE | $(ECO_START)/6_final.v
	$(call stamp,$(ECO_START)/6_final.v $(ECO_CHANGE).taps flow/eco/taps.py flow/eco/cones.py,)

$(ECO)/taps.tcl: $(ECO)/taps.stamp
	$(YOSYS) -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO_START)/6_final.v; \
	  write_json $(ECO)/start_final.json"
	$(PYTHON) flow/eco/taps.py --netlist $(ECO)/start_final.json --liberty $(PLATFORM_LIB_SLOW) \
	  --queries $(ECO_CHANGE).taps --tcl $@ --report $(ECO)/taps.rpt --proof $(ECO)/taps

# spare outputs that no wire of the start covers
$(ECO)/free_pins.stamp: FORCE | $(ECO_START)/6_final.def
	$(call stamp,$(ECO_START)/6_final.def flow/eco/free_pins.py,)

$(ECO)/free_pins.txt: $(ECO)/free_pins.stamp
	$(PYTHON) flow/eco/free_pins.py $(ECO_START)/6_final.def $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $@

# the change on the start, with every other net's wires held: edit, hold, route the touched nets, splice
$(ECO_TOP)/edit.stamp: FORCE | $(ECO)/taps.tcl $(ECO)/free_pins.txt $(ECO_START)/6_final.odb $(ECO_ARRIVALS)
	$(call stamp,$(ECO)/taps.tcl $(ECO)/free_pins.txt $(ECO_START)/6_final.odb $(ECO_ARRIVALS) $(ECO_CHANGE).tcl \
	  flow/eco/spare_held.tcl flow/eco/hold_wires.py $(TOP_SCRIPTS),threads=$(THREADS))

$(ECO_TOP)/patched.def $(ECO_TOP)/touched.txt $(ECO_TOP)/spare_used.txt &: $(ECO_TOP)/edit.stamp
	STEP=edit $(ECO_ENV) $(OPENROAD) flow/eco/spare_held.tcl 2>&1 | tee $(ECO_TOP)/eco_1_edit.log

$(ECO_TOP)/held.def: $(ECO_TOP)/patched.def
	$(PYTHON) flow/eco/hold_wires.py $< $(ECO_TOP)/touched.txt $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $@

$(ECO_TOP)/routed.def: $(ECO_TOP)/held.def
	STEP=route $(ECO_ENV) $(OPENROAD) flow/eco/spare_held.tcl 2>&1 | tee $(ECO_TOP)/eco_2_route.log
	grep -q '^held: 0 routing violations left' $(ECO_TOP)/eco_2_route.log

$(ECO_TOP)/held.odb $(ECO_TOP)/after.def &: $(ECO_TOP)/routed.def
	STEP=splice $(ECO_ENV) $(OPENROAD) flow/eco/spare_held.tcl 2>&1 | tee $(ECO_TOP)/eco_3_splice.log

# The stage's database, once no cell moved, only the touched nets' wires differ from the start's and no net
# breaks the antenna rule.
$(ECO_TOP)/5_4_eco.odb: $(ECO_TOP)/held.odb flow/eco/compare_wires.py
	cut -d' ' -f1 $(ECO_TOP)/touched.txt > $(ECO_TOP)/touched_names.txt
	$(PYTHON) flow/eco/compare_wires.py $(ECO_TOP)/before.def $(ECO_TOP)/after.def $(ECO_TOP)/touched_names.txt \
	  > $(ECO_TOP)/eco_wires.rpt
	head -n 3 $(ECO_TOP)/eco_wires.rpt
	grep -q '^cells: [0-9]* before, [0-9]* after, 0 changed or removed, 0 added$$' $(ECO_TOP)/eco_wires.rpt
	grep -q '^NETS: .* 0 of them not touched by the change$$' $(ECO_TOP)/eco_wires.rpt
	grep -q '^SPECIALNETS: .* 0 with other shapes, 0 of them not touched by the change$$' $(ECO_TOP)/eco_wires.rpt
	grep -q 'Found 0 net violations' $(ECO_TOP)/eco_3_splice.log
	cp $< $@

# fill without the frozen stage's mirror, then the final database and stream with the frozen flow's scripts
$(ECO_TOP)/5_5_fill.odb: $(ECO_TOP)/5_4_eco.odb flow/eco/fill.tcl
	$(ECO_ENV) $(OPENROAD) flow/eco/fill.tcl 2>&1 | tee $(ECO_TOP)/5_5_fill.log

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
# the changed top with the start's tile and the list of spare cells that the change used
ECO_SIMULATION := DESIGN_JSON=$(ECO)/rsmp_top.json BENCH_DIR=$(ECO_SRC)/tb
ECO_USED_SPARES := $(ECO_TOP)/spare_used.txt

eco-checks: $(ECO)/rsmp_top.json
	$(ECO_SIMULATION) scripts/xcheck.sh $(ECO)/checks/xcheck
	$(ECO_SIMULATION) scripts/root_gates.sh $(ECO)/checks/root_gates
	$(PYTHON) scripts/gated_flops.py --block rsmp_tile=$(TILE)/6_final.v $(ECO_TOP)/6_final.v
	$(MAKE) --no-print-directory TOP=$(ECO_TOP) CHECKS=$(ECO)/checks USED_SPARES=$(ECO_USED_SPARES) check-scan-top \
	  check-flat-timing check-idle-power check-floorplan-top check-tm2-spacing check-spare-reach-top check-split-nets-top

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

# the changed top's views read back as the frozen top's are
ECO_HANDOFF_CHECKS := $(foreach corner,$(TILE_CORNERS),$(ECO_HANDOFF_LOGS)/check_top_func_$(corner).log) \
  $(ECO_HANDOFF_LOGS)/check_top_shift_slow.log

$(ECO_HANDOFF_LOGS)/check_top_%.log: $(ECO_HANDOFF)/rsmp_top.v $(ECO_SPEFS) \
  $(foreach mode,$(MODES),$(ECO_HANDOFF)/rsmp_top_$(mode).sdc) \
  $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TILE)/rsmp_tile_$(corner).lib) flow/handoff/check_timing.tcl \
  scripts/used_spares.tcl $(ECO_USED_SPARES)
	$(call sta_check,USED_SPARES=$(ECO_USED_SPARES) DESIGN=rsmp_top NETLIST=$< CORNER=$(lastword $(subst _, ,$*)) \
	  MACROS="$(TOP_MACROS)" BLOCK_LIBS=$(HANDOFF_TILE)/rsmp_tile_$(lastword $(subst _, ,$*)).lib \
	  SDC=$(ECO_HANDOFF)/rsmp_top_$(firstword $(subst _, ,$*)).sdc \
	  SPEF=$(call eco_spef,$(lastword $(subst _, ,$*))) THROUGH="$(TILE_PINS)",flow/handoff/check_timing.tcl)

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_VIEWS) $(ECO_HANDOFF_CHECKS)

# picture of the changed top with the used spare cells in red
$(ECO_TOP)/rsmp_top_eco.png: $(ECO_TOP)/6_final.odb $(ECO_TOP)/spare_used.txt flow/eco/image.tcl flow/eco/picture.py
	BUILD_DIR=$(ECO_TOP) USED=$(ECO_TOP)/spare_used.txt $(OPENROAD) flow/eco/image.tcl > $(ECO_TOP)/6_image.log 2>&1
	$(PYTHON) flow/eco/picture.py $(ECO_TOP)/eco_cells.tsv $@ --grow 4
	$(PYTHON) flow/eco/picture.py $(ECO_TOP)/eco_cells.tsv $(ECO_TOP)/rsmp_top_eco_west.png --area 0,300,400,900 --width 800 --grow 3

# the change's report: spare cells, nets, layers and masks, timing and clock arrivals against the start
$(ECO_TOP)/spare_arrivals_%.csv: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final_%.spef scripts/spare_arrivals.tcl
	DB=$(ECO_TOP)/6_final.odb SPEF=$(ECO_TOP)/6_final_$*.spef CORNER=$* OUTPUT=$@ $(ECO_TOP_ENV) \
	  openroad -threads 1 -no_init -no_splash -exit scripts/spare_arrivals.tcl 2>&1 | tee $(ECO_TOP)/6_spare_arrivals_$*.log
	test -s $@

$(ECO_TOP)/mask_layers.csv: $(ECO_START)/6_final.gds $(ECO_TOP)/6_final.gds flow/eco/mask_layers.py
	klayout -b -r flow/eco/mask_layers.py -rd start=$(ECO_START)/6_final.gds -rd changed=$(ECO_TOP)/6_final.gds \
	  -rd layer_map=$(KIT)/libs.tech/klayout/tech/sg13g2.map -rd output=$@ 2>&1 | tee $(ECO_TOP)/6_mask_layers.log

$(ECO_TOP)/clock_slew_%.log: $(ECO_TOP)/6_final.odb $(ECO_SPEFS) $(ECO_TOP)/spare_used.txt flow/eco/clock_slew.tcl
	DB=$(ECO_TOP)/6_final.odb SPEF=$(call eco_spef,$*) CORNER=$* USED=$(ECO_TOP)/spare_used.txt $(ECO_TOP_ENV) \
	  openroad -threads 1 -no_init -no_splash -exit flow/eco/clock_slew.tcl > $@ 2>&1
	grep '^clock_slew: $* ' $@

.PHONY: eco-report
eco-report: $(ECO_TOP)/spare_arrivals_slow.csv $(ECO_TOP)/spare_arrivals_fast.csv $(ECO_TOP)/mask_layers.csv \
  $(foreach corner,$(TILE_CORNERS),$(ECO_TOP)/clock_slew_$(corner).log)
	$(PYTHON) flow/eco/report.py --eco $(ECO_TOP) --start $(ECO_START) --flat-before $(CHECKS)/flat_timing \
	  --flat-after $(ECO)/checks/flat_timing --output $(ECO_TOP)/eco_report.txt
