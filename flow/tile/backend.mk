KIT := $(PDK_ROOT)/ihp-sg13g2
TILE_REPAIR_ENV := $(TILE_ENV) CORNERS="slow fast"
TILE_BACKEND := flow/tile/timing.tcl flow/tile/report.tcl flow/tile/parasitics.tcl $(TILE_SDC) $(COMMON)

.PHONY: tile-scan tile-cts tile-route tile-eco tile-fill tile-final tile-gds tile-views tile-signoff
tile-scan: $(TILE)/5_1_scan.odb
tile-cts: $(TILE)/5_2_cts.odb
tile-route: $(TILE)/5_3_route.odb
tile-eco: $(TILE)/5_4_eco.odb
tile-fill: $(TILE)/5_5_fill.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds
tile-views: $(TILE)/rsmp_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/rsmp_tile_$(corner).lib)

# scan chains
$(TILE)/scan.stamp: FORCE | $(TILE)/4_place.odb
	$(call stamp,$(TILE)/4_place.odb flow/tile/scan.tcl $(TILE_BACKEND),threads=$(THREADS))

$(TILE)/5_1_scan.odb: $(TILE)/scan.stamp
	$(TILE_ENV) $(OPENROAD) flow/tile/scan.tcl 2>&1 | tee $(TILE)/5_1_scan.log

# clock tree
$(TILE)/cts.stamp: FORCE | $(TILE)/5_1_scan.odb
	$(call stamp,$(TILE)/5_1_scan.odb flow/tile/cts.tcl $(TILE_BACKEND),threads=$(THREADS))

$(TILE)/5_2_cts.odb: $(TILE)/cts.stamp
	$(TILE_REPAIR_ENV) $(OPENROAD) flow/tile/cts.tcl 2>&1 | tee $(TILE)/5_2_cts.log

# routing
$(TILE)/route.stamp: FORCE | $(TILE)/5_2_cts.odb
	$(call stamp,$(TILE)/5_2_cts.odb flow/tile/route.tcl $(TILE_BACKEND),threads=$(THREADS))

$(TILE)/5_3_route.odb: $(TILE)/route.stamp
	$(TILE_REPAIR_ENV) $(OPENROAD) flow/tile/route.tcl 2>&1 | tee $(TILE)/5_3_route.log

# repair of what routing left
$(TILE)/eco.stamp: FORCE | $(TILE)/5_3_route.odb
	$(call stamp,$(TILE)/5_3_route.odb flow/tile/eco.tcl $(TILE_BACKEND),threads=$(THREADS))

$(TILE)/5_4_eco.odb: $(TILE)/eco.stamp
	$(TILE_REPAIR_ENV) $(OPENROAD) flow/tile/eco.tcl 2>&1 | tee $(TILE)/5_4_eco.log

# fillers
$(TILE)/fill.stamp: FORCE | $(TILE)/5_4_eco.odb
	$(call stamp,$(TILE)/5_4_eco.odb flow/tile/fill.tcl scripts/split_nets.tcl flow/eco/spef_nets.py $(COMMON),threads=$(THREADS))

$(TILE)/5_5_fill.odb: $(TILE)/fill.stamp
	$(TILE_ENV) $(OPENROAD) flow/tile/fill.tcl 2>&1 | tee $(TILE)/5_5_fill.log

# final database, netlist, parasitics and abstract
$(TILE)/final.stamp: FORCE | $(TILE)/5_5_fill.odb
	$(call stamp,$(TILE)/5_5_fill.odb flow/tile/final.tcl $(TILE_BACKEND),threads=$(THREADS))

TILE_FINAL := $(addprefix $(TILE)/,6_final.odb 6_final.def 6_final.v 6_final.spef rsmp_tile.lef) \
  $(foreach corner,$(TILE_CORNERS),$(TILE)/6_final_$(corner).spef)
$(TILE_FINAL) &: $(TILE)/final.stamp
	$(TILE_REPAIR_ENV) $(OPENROAD) flow/tile/final.tcl 2>&1 | tee $(TILE)/6_final.log

# stream
# the LEF paths are given whole, because the DEF reader looks for relative ones beside the DEF and drops the vias
$(TILE)/6_final.gds: $(TILE)/6_final.def flow/tile/stream.py
	klayout -b -r flow/tile/stream.py -rd design=$(TILE)/6_final.def -rd top=rsmp_tile -rd output=$@ \
	  -rd lefs="$(abspath $(PLATFORM_LEF))" -rd layer_map=$(KIT)/libs.tech/klayout/tech/sg13g2.map \
	  -rd cells_gds=$(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds 2>&1 | tee $(TILE)/6_stream.log

# timing views, one corner a session, since with several loaded every view gets the slow clock-to-output
$(TILE)/rsmp_tile_%.lib: $(TILE)/6_final.odb $(TILE)/6_final_%.spef flow/tile/liberty.tcl $(TILE_BACKEND)
	$(TILE_ENV) CORNERS=$* $(OPENROAD) flow/tile/liberty.tcl 2>&1 | tee $(TILE)/6_liberty_$*.log

# sign-off of the tile
tile-signoff: $(TILE)/6_final.odb $(TILE)/6_final.gds $(TILE)/1_synth.v
	$(SIGNOFF) signoff/rsmp_tile.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/rsmp_tile

# antenna diodes and ratios
# Every gate behind an input keeps its diode beside it (scripts/diode_check.tcl), and the layout's ratios stay within
# the limits under the deck copy that counts a diode or driver only from the layer that joins it
# (scripts/antenna_strict.sh). Each report is copied to its target only when it passes.
$(TILE)/6_final_diodes.rpt: $(TILE)/6_final.odb scripts/diode_check.tcl flow/common/diodes.tcl
	DIODE_DB=$< DIODE_REPORT=$(TILE)/6_diodes.rpt DIODE_MACROS= $(OPENROAD) scripts/diode_check.tcl \
	  > $(TILE)/6_diodes.log 2>&1 || { tail -n 3 $(TILE)/6_diodes.log; exit 1; }
	tail -n 1 $(TILE)/6_diodes.log
	cp $(TILE)/6_diodes.rpt $@

$(TILE)/6_final_antenna_strict.rpt: $(TILE)/6_final.gds scripts/antenna_strict.sh scripts/antenna_strict.py
	scripts/antenna_strict.sh $< rsmp_tile $(TILE)/antenna_strict $(THREADS)
	$(PYTHON) scripts/antenna_strict.py $(TILE)/antenna_strict/antenna.lyrdb $(TILE)/antenna_strict/antenna_strict.rpt
	cp $(TILE)/antenna_strict/antenna_strict.rpt $@
