KIT ?= $(PDK_ROOT)/ihp-sg13g2
TOP_BACKEND := $(TOP_SCRIPTS) $(TOP_SDC) $(TILE_VIEW_FILES)
SRAM_LEFS := $(foreach macro,$(TOP_MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
SRAM_GDS := $(foreach macro,$(TOP_MACROS),$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
TOP_SPEFS := $(TOP)/6_final_slow.spef $(TOP)/6_final.spef $(TOP)/6_final_fast.spef

.PHONY: top-scan top-cts top-route top-eco top-fill top-final top-gds top-signoff
top-scan: $(TOP)/5_1_scan.odb
top-cts: $(TOP)/5_2_cts.odb
top-route: $(TOP)/5_3_route.odb
top-eco: $(TOP)/5_4_eco.odb
top-fill: $(TOP)/5_5_fill.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds $(TOP)/rsmp_top_final.png $(TOP)/rsmp_top_band.png

# scan chains
$(TOP)/scan.stamp: FORCE | $(TOP)/4_place.odb
	$(call stamp,$(TOP)/4_place.odb flow/top/scan.tcl $(TOP_BACKEND),threads=$(THREADS))

$(TOP)/5_1_scan.odb: $(TOP)/scan.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/scan.tcl 2>&1 | tee $(TOP)/5_1_scan.log

# clock trees
$(TOP)/cts.stamp: FORCE | $(TOP)/5_1_scan.odb
	$(call stamp,$(TOP)/5_1_scan.odb flow/top/cts.tcl $(TOP_BACKEND),threads=$(THREADS))

$(TOP)/5_2_cts.odb: $(TOP)/cts.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP)/5_2_cts.log

# routing
$(TOP)/route.stamp: FORCE | $(TOP)/5_2_cts.odb
	$(call stamp,$(TOP)/5_2_cts.odb flow/top/route.tcl flow/top/arrivals.tcl flow/top/eco_ports.tcl flow/top/eco_route.tcl flow/top/sram_antennas.tcl $(TOP_BACKEND),threads=$(THREADS))

$(TOP)/5_3_route.odb: $(TOP)/route.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/route.tcl 2>&1 | tee $(TOP)/5_3_route.log

# repair of what routing left
$(TOP)/eco.stamp: FORCE | $(TOP)/5_3_route.odb
	$(call stamp,$(TOP)/5_3_route.odb flow/top/eco.tcl flow/top/spef_names.tcl flow/top/eco_route.tcl flow/top/sram_antennas.tcl $(TOP_BACKEND),threads=$(THREADS))

# Rounds repeat on fresh extraction until timing is met before a round, four rounds at most. A round after
# the first that stops (the router refused congested guides after antenna repair in one) leaves the database
# of the round before, and the rounds after it carry that on.
define eco_round
	@if [ $(1) -gt 1 ] && grep -q '^eco: \(timing met\|round .* stopped\|carried\)' $(TOP)/5_4_eco_$$(($(1) - 1)).log; then \
	  for suffix in .odb _slow.spef _fast.spef; do cp $(TOP)/5_4_eco_$$(($(1) - 1))$$suffix $(TOP)/5_4_eco_$(1)$$suffix; done; \
	  echo "eco: round $(1) not run; the database of round $$(($(1) - 1)) carried on" | tee $(TOP)/5_4_eco_$(1).log; \
	elif ECO_ROUND=$(1) $(TOP_ENV) $(OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP)/5_4_eco_$(1).log; then \
	  true; \
	elif [ $(1) -gt 1 ]; then \
	  for suffix in .odb _slow.spef _fast.spef; do cp $(TOP)/5_4_eco_$$(($(1) - 1))$$suffix $(TOP)/5_4_eco_$(1)$$suffix; done; \
	  echo "eco: round $(1) stopped; the database of round $$(($(1) - 1)) stands" | tee -a $(TOP)/5_4_eco_$(1).log; \
	else \
	  exit 1; \
	fi
endef

$(TOP)/5_4_eco_1.odb: $(TOP)/eco.stamp
	$(call eco_round,1)

$(TOP)/5_4_eco_2.odb: $(TOP)/5_4_eco_1.odb
	$(call eco_round,2)

$(TOP)/5_4_eco_3.odb: $(TOP)/5_4_eco_2.odb
	$(call eco_round,3)

$(TOP)/5_4_eco_4.odb: $(TOP)/5_4_eco_3.odb
	$(call eco_round,4)

# clock round: port registers to the mean arrival and register clock slew, on the last round's extraction, and a
# sizing round after it
$(TOP)/eco_clock.stamp: FORCE | $(TOP)/5_4_eco_4.odb
	$(call stamp,$(TOP)/5_4_eco_4.odb flow/top/eco_clock.tcl flow/top/eco_ports.tcl flow/top/spef_names.tcl flow/top/eco_route.tcl flow/top/sram_antennas.tcl $(TOP_BACKEND),threads=$(THREADS))

$(TOP)/5_4_eco_5.odb: $(TOP)/eco_clock.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/eco_clock.tcl 2>&1 | tee $(TOP)/5_4_eco_5.log

$(TOP)/5_4_eco_6.odb: $(TOP)/5_4_eco_5.odb
	ECO_ROUND=6 $(TOP_ENV) $(OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP)/5_4_eco_6.log

# electrical round: drivers of the nets left over the slew or capacitance limit
$(TOP)/eco_electrical.stamp: FORCE | $(TOP)/5_4_eco_6.odb
	$(call stamp,$(TOP)/5_4_eco_6.odb flow/top/eco_electrical.tcl flow/top/arrivals.tcl flow/top/eco_ports.tcl flow/top/spef_names.tcl flow/top/eco_route.tcl flow/top/sram_antennas.tcl $(TOP_BACKEND),threads=$(THREADS))

$(TOP)/5_4_eco_7.odb: $(TOP)/eco_electrical.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/eco_electrical.tcl 2>&1 | tee $(TOP)/5_4_eco_7.log

# last rounds: timing repair on the electrical round's extraction, while timing is missed before a round, two
# rounds at most
$(TOP)/5_4_eco_8.odb: $(TOP)/5_4_eco_7.odb
	$(call eco_round,8)

$(TOP)/5_4_eco_9.odb: $(TOP)/5_4_eco_8.odb
	$(call eco_round,9)

$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco_9.odb
	cp $< $@

# fillers
$(TOP)/fill.stamp: FORCE | $(TOP)/5_4_eco.odb
	$(call stamp,$(TOP)/5_4_eco.odb flow/top/fill.tcl scripts/split_nets.tcl flow/eco/spef_nets.py $(TOP_BACKEND),threads=$(THREADS))

$(TOP)/5_5_fill.odb: $(TOP)/fill.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/fill.tcl 2>&1 | tee $(TOP)/5_5_fill.log

# final database, netlist and parasitics
$(TOP)/final.stamp: FORCE | $(TOP)/5_5_fill.odb
	$(call stamp,$(TOP)/5_5_fill.odb flow/top/final.tcl $(TOP_BACKEND),threads=$(THREADS))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP_SPEFS) &: $(TOP)/final.stamp
	$(TOP_ENV) $(OPENROAD) flow/top/final.tcl 2>&1 | tee $(TOP)/6_final.log

# stream with the kit's cells and SRAMs and the tile's own GDS
# the LEF paths are given whole, because the DEF reader looks for relative ones beside the DEF and drops the vias
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE_VIEWS)/6_final.gds flow/top/stream.py
	klayout -b -r flow/top/stream.py -rd design=$(TOP)/6_final.def -rd top=rsmp_top -rd output=$@ \
	  -rd lefs="$(abspath $(PLATFORM_LEF) $(SRAM_LEFS) $(TILE_VIEWS)/rsmp_tile.lef)" \
	  -rd layer_map=$(KIT)/libs.tech/klayout/tech/sg13g2.map \
	  -rd cells_gds=$(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds -rd macro_gds="$(SRAM_GDS)" \
	  -rd block_gds=$(abspath $(TILE_VIEWS)/6_final.gds) 2>&1 | tee $(TOP)/6_stream.log

# layout picture of the routed top
$(TOP)/rsmp_top_final.png $(TOP)/rsmp_top_band.png &: $(TOP)/6_final.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(TOP) $(OPENROAD) flow/top/image.tcl 2>&1 | tee $(TOP)/6_image.log

# antenna ratios at the SRAM input pins
$(TOP)/6_final_sram_antennas.rpt: $(TOP)/6_final.odb flow/top/sram_antennas.tcl
	SRAM_ANTENNA_DB=$< SRAM_ANTENNA_REPORT=$@ $(OPENROAD) flow/top/sram_antennas.tcl > $(TOP)/6_sram_antennas.log 2>&1
	tail -n 1 $(TOP)/6_sram_antennas.log

# antenna diodes and ratios, as for the tile, with the tile's and the SRAMs' own layout streamed in
$(TOP)/6_final_diodes.rpt: $(TOP)/6_final.odb scripts/diode_check.tcl flow/common/diodes.tcl
	DIODE_DB=$< DIODE_REPORT=$(TOP)/6_diodes.rpt DIODE_MACROS='RM_IHPSG13_*' $(OPENROAD) scripts/diode_check.tcl \
	  > $(TOP)/6_diodes.log 2>&1 || { tail -n 3 $(TOP)/6_diodes.log; exit 1; }
	tail -n 1 $(TOP)/6_diodes.log
	cp $(TOP)/6_diodes.rpt $@

$(TOP)/6_final_antenna_strict.rpt: $(TOP)/6_final.gds scripts/antenna_strict.sh scripts/antenna_strict.py
	scripts/antenna_strict.sh $< rsmp_top $(TOP)/antenna_strict $(THREADS)
	$(PYTHON) scripts/antenna_strict.py $(TOP)/antenna_strict/antenna.lyrdb $(TOP)/antenna_strict/antenna_strict.rpt
	cp $(TOP)/antenna_strict/antenna_strict.rpt $@

# sign-off of the top, after the tile's
top-signoff: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/1_synth.v $(TOP)/6_final_sram_antennas.rpt
	$(SIGNOFF) signoff/rsmp_top.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/rsmp_top

# capacitance of the routing layers fitted to the routed top's extraction; set_top_layers in flow/top/setup.tcl
# holds the figures that it printed
.PHONY: top-fit-layer-rc
top-fit-layer-rc:
	@test -f $(TOP)/5_3_route.odb || { echo "FAIL fit_layer_rc: missing $(TOP)/5_3_route.odb"; exit 1; }
	openroad -threads 1 -no_init -no_splash -exit <(printf 'read_db %s\nwrite_def %s\n' $(TOP)/5_3_route.odb \
	  $(TOP)/5_3_route.def) > $(TOP)/5_3_route_def.log 2>&1
	$(PYTHON) scripts/fit_layer_rc.py $(TOP)/5_3_route.spef $(TOP)/5_3_route.def | tee $(TOP)/5_3_layer_rc.rpt
