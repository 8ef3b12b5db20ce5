HANDOFF := $(BUILD)/handoff
HANDOFF_TILE := $(HANDOFF)/rsmp_tile
HANDOFF_TOP := $(HANDOFF)/rsmp_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work
MODES := func shift

# the top's typical corner is timed on the extraction as it stands, which lies between the two scaled copies
top_spef = $(if $(filter typ,$(1)),$(TOP)/6_final.spef,$(TOP)/6_final_$(1).spef)

HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/,rsmp_tile.gds rsmp_tile.lef rsmp_tile.v rsmp_tile_physical.v \
  rsmp_tile_max.spef rsmp_tile_min.spef) \
  $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TILE)/rsmp_tile_$(corner).lib) \
  $(foreach mode,$(MODES),$(HANDOFF_TILE)/rsmp_tile_$(mode).sdc)
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/,rsmp_top.gds rsmp_top.lef rsmp_top.v rsmp_top_physical.v \
  rsmp_top_max.spef rsmp_top_min.spef) \
  $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TOP)/rsmp_top_$(corner).lib) \
  $(foreach mode,$(MODES),$(HANDOFF_TOP)/rsmp_top_$(mode).sdc)
HANDOFF_CHECKS := $(HANDOFF_LOGS)/liberty_tile.rpt $(HANDOFF_LOGS)/liberty_top.rpt \
  $(HANDOFF_LOGS)/check_tile_func_slow.log $(HANDOFF_LOGS)/check_tile_func_fast.log \
  $(HANDOFF_LOGS)/check_tile_shift_slow.log \
  $(foreach corner,$(TILE_CORNERS),$(HANDOFF_LOGS)/check_top_func_$(corner).log) \
  $(foreach corner,$(TILE_CORNERS),$(HANDOFF_LOGS)/check_model_$(corner).log) \
  $(HANDOFF_LOGS)/check_top_shift_slow.log

.PHONY: handoff handoff-tile handoff-top handoff-check clean-handoff
handoff: handoff-tile handoff-top handoff-check
handoff-tile: $(HANDOFF_TILE_VIEWS)
handoff-top: $(HANDOFF_TOP_VIEWS)
handoff-check: $(HANDOFF_CHECKS)

clean-handoff:
	rm -rf $(HANDOFF)

# views of the tile
# GDS, LEF, Liberty and parasitics are the ones that the tile's sign-off and the top's build read
$(HANDOFF_TILE)/rsmp_tile.gds: $(TILE)/6_final.gds
	@mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_TILE)/rsmp_tile.lef: $(TILE)/rsmp_tile.lef
	@mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_TILE)/rsmp_tile_%.lib: $(TILE)/rsmp_tile_%.lib
	@mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_TILE)/rsmp_tile_max.spef: $(TILE)/6_final_slow.spef
	@mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_TILE)/rsmp_tile_min.spef: $(TILE)/6_final_fast.spef
	@mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_TILE)/rsmp_tile.v $(HANDOFF_TILE)/rsmp_tile_physical.v &: $(TILE)/6_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ODB=$< LOGICAL=$(HANDOFF_TILE)/rsmp_tile.v PHYSICAL=$(HANDOFF_TILE)/rsmp_tile_physical.v \
	  $(OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/netlist_tile.log

# Constraints are written from the routed tile at the slow and fast corners, and every value in them is a
# number, a port or a pin of the tile, so an SDC that names a file or sources a script is refused.
define sdc_stands_alone
	@if grep -nE '(^|[^[:alnum:]_])source[[:space:]]|(^|[[:space:]{"])(/|~)|\$$(::)?env' $(1); then \
	  echo "FAIL handoff: $(1) refers to something outside the design"; rm -f $(1); exit 1; \
	fi
endef

$(HANDOFF_TILE)/rsmp_tile_%.sdc: constraints/rsmp_tile.%.sdc $(TILE)/6_final.odb $(TILE)/6_final_slow.spef \
  $(TILE)/6_final_fast.spef flow/tile/constraints.tcl flow/tile/parasitics.tcl $(COMMON)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	BUILD_DIR=$(TILE) SDC=$< CORNERS="slow fast" OUTPUT=$@ $(OPENROAD) flow/tile/constraints.tcl 2>&1 \
	  | tee $(HANDOFF_LOGS)/sdc_tile_$*.log
	$(call sdc_stands_alone,$@)

# views of the top
$(HANDOFF_TOP)/rsmp_top.gds: $(TOP)/6_final.gds
	@mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_TOP)/rsmp_top.lef: $(TOP)/6_final.odb flow/top/abstract_lef.tcl $(TOP_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(TOP_ENV) VIEW_DIR=$(@D) $(OPENROAD) flow/top/abstract_lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/lef_top.log

$(HANDOFF_TOP)/rsmp_top_max.spef: $(TOP)/6_final_slow.spef
	@mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_TOP)/rsmp_top_min.spef: $(TOP)/6_final_fast.spef
	@mkdir -p $(@D)
	ln -f $< $@

$(HANDOFF_TOP)/rsmp_top.v $(HANDOFF_TOP)/rsmp_top_physical.v &: $(TOP)/6_final.odb flow/handoff/netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	ODB=$< LOGICAL=$(HANDOFF_TOP)/rsmp_top.v PHYSICAL=$(HANDOFF_TOP)/rsmp_top_physical.v \
	  $(OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/netlist_top.log

$(HANDOFF_TOP)/rsmp_top_%.sdc: constraints/rsmp_top.%.sdc $(TOP)/6_final.odb $(TOP_SPEFS) $(TILE_VIEW_FILES) \
  flow/top/constraints.tcl $(TOP_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(TOP_ENV) SDC=$< OUTPUT=$@ $(OPENROAD) flow/top/constraints.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_top_$*.log
	$(call sdc_stands_alone,$@)

# The top's SDC sets a driving cell on every input, which write_timing_model would count into every arc, so the
# model reads a copy without it.
$(HANDOFF_WORK)/rsmp_top_model.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	test $$(grep -c '^set_driving_cell ' $<) -eq 1
	sed '/^set_driving_cell /d' $< > $@

# one corner a session, since with several loaded every view gets the slow clock-to-output
$(HANDOFF_TOP)/rsmp_top_%.lib: $(TOP)/6_final.odb $(TOP_SPEFS) $(TILE_VIEWS)/rsmp_tile_%.lib \
  $(HANDOFF_WORK)/rsmp_top_model.sdc flow/top/liberty.tcl $(TOP_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(TOP_ENV) SDC=$(HANDOFF_WORK)/rsmp_top_model.sdc SPEF=$(call top_spef,$*) CORNERS=$* VIEW_DIR=$(@D) \
	  $(OPENROAD) flow/top/liberty.tcl 2>&1 | tee $(HANDOFF_LOGS)/liberty_top_$*.log

# checks
# A check fails on an error, a warning or a FAIL line, and leaves its log as .run for reading.
STA := sta -no_init -no_splash -threads $(THREADS) -exit

define sta_check
	@mkdir -p $(@D)
	$(1) $(STA) $(2) > $@.run 2>&1 || { cat $@.run; exit 1; }
	@if grep -E '^(Warning|Error|FAIL)' $@.run; then echo "FAIL handoff: $@.run"; exit 1; fi
	@mv $@.run $@
	@cat $@
endef

$(HANDOFF_LOGS)/liberty_tile.rpt: $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TILE)/rsmp_tile_$(corner).lib) \
  scripts/liberty_arcs.py signoff/rsmp_tile.toml
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_arcs.py --allowed signoff/rsmp_tile.toml $(filter %.lib,$^) | tee $@.run
	@mv $@.run $@

$(HANDOFF_LOGS)/liberty_top.rpt $(HANDOFF_WORK)/rsmp_top_wrapper.v &: \
  $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TOP)/rsmp_top_$(corner).lib) scripts/liberty_arcs.py signoff/rsmp_top.toml
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	$(PYTHON) scripts/liberty_arcs.py --allowed signoff/rsmp_top.toml --wrapper $(HANDOFF_WORK)/rsmp_top_wrapper.v \
	  $(filter %.lib,$^) | tee $(HANDOFF_LOGS)/liberty_top.rpt.run
	@mv $(HANDOFF_LOGS)/liberty_top.rpt.run $(HANDOFF_LOGS)/liberty_top.rpt

# the handed-off SDC of each mode, read back with the netlist and parasitics
$(HANDOFF_LOGS)/check_tile_%.log: $(HANDOFF_TILE)/rsmp_tile.v $(HANDOFF_TILE)/rsmp_tile_max.spef \
  $(HANDOFF_TILE)/rsmp_tile_min.spef $(foreach mode,$(MODES),$(HANDOFF_TILE)/rsmp_tile_$(mode).sdc) \
  flow/handoff/check_timing.tcl scripts/used_spares.tcl
	$(call sta_check,DESIGN=rsmp_tile NETLIST=$< CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=$(HANDOFF_TILE)/rsmp_tile_$(firstword $(subst _, ,$*)).sdc \
	  SPEF=$(HANDOFF_TILE)/rsmp_tile_$(if $(filter fast,$(lastword $(subst _, ,$*))),min,max).spef, \
	  flow/handoff/check_timing.tcl)

# the top's netlist with the tile's views of each corner in place of the tiles
TILE_PINS := u_tile0/pix_data[0] u_tile1/col_credit u_tile2/col_data[0] u_tile3/coef_rdata[0]

$(HANDOFF_LOGS)/check_top_%.log: $(HANDOFF_TOP)/rsmp_top.v $(TOP_SPEFS) \
  $(foreach mode,$(MODES),$(HANDOFF_TOP)/rsmp_top_$(mode).sdc) \
  $(foreach corner,$(TILE_CORNERS),$(HANDOFF_TILE)/rsmp_tile_$(corner).lib) flow/handoff/check_timing.tcl \
  scripts/used_spares.tcl
	$(call sta_check,DESIGN=rsmp_top NETLIST=$< CORNER=$(lastword $(subst _, ,$*)) MACROS="$(TOP_MACROS)" \
	  BLOCK_LIBS=$(HANDOFF_TILE)/rsmp_tile_$(lastword $(subst _, ,$*)).lib \
	  SDC=$(HANDOFF_TOP)/rsmp_top_$(firstword $(subst _, ,$*)).sdc \
	  SPEF=$(call top_spef,$(lastword $(subst _, ,$*))) THROUGH="$(TILE_PINS)",flow/handoff/check_timing.tcl)

# the top's model alone, in a wrapper of one instance
$(HANDOFF_LOGS)/check_model_%.log: $(HANDOFF_TOP)/rsmp_top_%.lib $(HANDOFF_WORK)/rsmp_top_wrapper.v \
  flow/handoff/check_model.tcl
	$(call sta_check,MODEL=rsmp_top LIBERTY=$< WRAPPER=$(HANDOFF_WORK)/rsmp_top_wrapper.v PERIOD=$(PERIOD), \
	  flow/handoff/check_model.tcl)
