CHECKS ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 3600
CHECK_THREADS ?= 3

# the sign-off runs read the final views, the early ones the stage that exists first
.PHONY: checks check-scan-tile check-scan-top check-flat-timing check-idle-power
.PHONY: check-scan-tile-stitched check-flat-timing-placed check-idle-power-synth
checks: check-scan-tile check-scan-top check-flat-timing check-idle-power

# The flow writes no netlist at these stages, so one is written from the database. The databases are read as they
# stand and never named as prerequisites, because the flow's own rules would then rebuild them.
define netlist_of
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "FAIL $(3): missing $(1)"; exit 1; }
	openroad -threads 1 -no_init -no_splash -exit <(printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2)) > $(2).log 2>&1
endef

# scan shift simulation
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --timeout $(CHECK_TIMEOUT)

check-scan-tile:
	$(SCAN_SHIFT) --top rsmp_tile --chains 2 --bench tb/rsmp_tile_scan_tb.sv --build $(CHECKS)/scan_tile \
	  $(TILE)/6_final.v

check-scan-top:
	$(SCAN_SHIFT) --top rsmp_top --chains 11 --bench tb/rsmp_top_scan_tb.sv --build $(CHECKS)/scan_top \
	  $(TOP)/6_final.v $(TILE)/6_final.v

check-scan-tile-stitched:
	$(call netlist_of,$(TILE)/5_1_scan.odb,$(CHECKS)/netlists/tile_5_1_scan.v,scan_shift rsmp_tile)
	$(SCAN_SHIFT) --top rsmp_tile --chains 2 --bench tb/rsmp_tile_scan_tb.sv --build $(CHECKS)/scan_tile_stitched \
	  $(CHECKS)/netlists/tile_5_1_scan.v

# flat timing across both levels
# timeout ends sta without a verdict line, so the recipe prints one
FLAT_TIMING = status=0; \
	$(2) timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	  > $(1) 2>&1 || status=$$?; \
	grep -v '^Warning' $(1); \
	if [ $$status -eq 124 ]; then echo "FAIL flat_timing: time-out after $(CHECK_TIMEOUT) s"; fi; \
	exit $$status

check-flat-timing:
	@mkdir -p $(CHECKS)
	@$(call FLAT_TIMING,$(CHECKS)/flat_timing.log,NETLIST_TOP=$(TOP)/6_final.v NETLIST_TILE=$(TILE)/6_final.v \
	  SPEF_TOP=$(TOP)/6_final.spef SPEF_TILE=$(TILE)/6_final.spef)

check-flat-timing-placed:
	$(call netlist_of,$(TOP)/4_place.odb,$(CHECKS)/netlists/top_4_place.v,flat_timing)
	$(call netlist_of,$(TILE)/4_place.odb,$(CHECKS)/netlists/tile_4_place.v,flat_timing)
	@$(call FLAT_TIMING,$(CHECKS)/flat_timing_placed.log,NETLIST_TOP=$(CHECKS)/netlists/top_4_place.v \
	  NETLIST_TILE=$(CHECKS)/netlists/tile_4_place.v SPEF_TOP= SPEF_TILE=)

# idle against full-load power, with the share of gated flops
# The top's nominal SPEF serves the typical corner, since only the tile writes a _typ copy.
IDLE_POWER := $(PYTHON) scripts/idle_power.py --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

check-idle-power:
	$(IDLE_POWER) --build $(CHECKS)/power --top $(TOP)/6_final.v --tile $(TILE)/6_final.v \
	  --spef slow $(TOP)/6_final_slow.spef $(TILE)/6_final_slow.spef \
	  --spef typical $(TOP)/6_final.spef $(TILE)/6_final_typ.spef

check-idle-power-synth:
	$(IDLE_POWER) --build $(CHECKS)/power_synth --top $(TOP)/1_synth.v --tile $(TILE)/1_synth.v
