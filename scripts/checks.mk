CHECKS ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 3600
CHECK_THREADS ?= 3

# Spare cells that a change has put to use, one instance name a line, in the top's database that the checks read. A
# change's checks set it to the list that its stage wrote, and the frozen top has none.
USED_SPARES ?=

# the sign-off runs read the final views, the early ones the stage that exists first
.PHONY: checks check-scan-tile check-scan-top check-flat-timing check-idle-power
.PHONY: check-floorplan-tile check-floorplan-tile-placement check-floorplan-top check-tm2-spacing
.PHONY: check-scan-tile-stitched check-flat-timing-placed check-idle-power-synth
.PHONY: check-spare-reach-tile check-spare-reach-top check-spare-faults check-spare-reach-bad
.PHONY: check-gate-tied-clock check-handoff-tied-clock check-split-nets-tile check-split-nets-top check-lane-proof
checks: check-xprop check-root-gates check-lane-proof check-scan-tile check-scan-top check-flat-timing check-idle-power \
  check-floorplan-tile check-floorplan-tile-placement check-floorplan-top check-tm2-spacing \
  check-spare-reach-tile check-spare-reach-top check-split-nets-tile check-split-nets-top

# The flow writes no netlist at these stages, so one is written from the database. The databases are read as they
# stand and never named as prerequisites, because the flow's own rules would then rebuild them.
define netlist_of
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "FAIL $(3): missing $(1)"; exit 1; }
	openroad -threads 1 -no_init -no_splash -exit <(printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2)) > $(2).log 2>&1
endef

# pixel lane capacity and order under every pattern of pix_ready, by k-induction
check-lane-proof:
	@mkdir -p $(CHECKS)
	cd scripts/lane_proof && timeout $(CHECK_TIMEOUT) sby -f -d $(abspath $(CHECKS))/lane_proof lane_proof.sby 2>&1 \
	  | tee $(abspath $(CHECKS))/lane_proof.log | grep -E 'summary|DONE'
	grep -q 'DONE (PASS, rc=0)' $(CHECKS)/lane_proof.log

# scan shift simulation
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --timeout $(CHECK_TIMEOUT)

check-scan-tile:
	$(SCAN_SHIFT) --top rsmp_tile --chains 2 --chain-clocks clk,clk --bench tb/rsmp_tile_scan_tb.sv \
	  --build $(CHECKS)/scan_tile $(TILE)/6_final.v

# chains 3 to 10 run through the tiles, two to a tile from tile 0
check-scan-top:
	$(SCAN_SHIFT) --top rsmp_top --chains 11 --chain-clocks clk,clk,cfg_clk,clk,clk,clk,clk,clk,clk,clk,clk \
	  --bench tb/rsmp_top_scan_tb.sv --build $(CHECKS)/scan_top $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
	  $(TOP)/6_final.v $(TILE)/6_final.v

check-scan-tile-stitched:
	$(call netlist_of,$(TILE)/5_1_scan.odb,$(CHECKS)/netlists/tile_5_1_scan.v,scan_shift rsmp_tile)
	$(SCAN_SHIFT) --top rsmp_tile --chains 2 --bench tb/rsmp_tile_scan_tb.sv --build $(CHECKS)/scan_tile_stitched \
	  $(CHECKS)/netlists/tile_5_1_scan.v

# flat timing across both levels
FLAT_TIMING = NETLIST_TOP=$(strip $(1)) NETLIST_TILE=$(strip $(2)) SPEF_TOP_SLOW=$(strip $(3)) SPEF_TOP_FAST=$(strip $(4)) \
	SPEF_TILE_SLOW=$(strip $(5)) SPEF_TILE_FAST=$(strip $(6)) scripts/flat_timing.sh $(strip $(7)) $(CHECK_TIMEOUT) $(CHECK_THREADS)

check-flat-timing:
	@$(call FLAT_TIMING,$(TOP)/6_final.v,$(TILE)/6_final.v,$(TOP)/6_final_slow.spef,$(TOP)/6_final_fast.spef,\
	  $(TILE)/6_final_slow.spef,$(TILE)/6_final_fast.spef,$(CHECKS)/flat_timing)

check-flat-timing-placed:
	$(call netlist_of,$(TOP)/4_place.odb,$(CHECKS)/netlists/top_4_place.v,flat_timing)
	$(call netlist_of,$(TILE)/4_place.odb,$(CHECKS)/netlists/tile_4_place.v,flat_timing)
	@$(call FLAT_TIMING,$(CHECKS)/netlists/top_4_place.v,$(CHECKS)/netlists/tile_4_place.v,,,,,$(CHECKS)/flat_timing_placed)

# idle against full-load power, with the share of gated flops
# The top's nominal SPEF serves the typical corner, since only the tile writes a _typ copy.
IDLE_POWER := $(PYTHON) scripts/idle_power.py --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

check-idle-power:
	$(IDLE_POWER) --build $(CHECKS)/power --top $(TOP)/6_final.v --tile $(TILE)/6_final.v \
	  --spef slow $(TOP)/6_final_slow.spef $(TILE)/6_final_slow.spef \
	  --spef typical $(TOP)/6_final.spef $(TILE)/6_final_typ.spef

check-idle-power-synth:
	$(IDLE_POWER) --build $(CHECKS)/power_synth --top $(TOP)/1_synth.v --tile $(TILE)/1_synth.v

# floorplan and scan targets
# The tile's utilization target is the one at the start of placement, so it is judged on the database that enters
# placement, and every other target on the final one.
FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-tile:
	@mkdir -p $(CHECKS)
	STAGE=final ODB=$(TILE)/6_final.odb $(FLOORPLAN) 2>&1 | tee $(CHECKS)/floorplan_tile.log

check-floorplan-tile-placement:
	@mkdir -p $(CHECKS)
	ODB=$(TILE)/3_pdn.odb $(FLOORPLAN) 2>&1 | tee $(CHECKS)/floorplan_tile_placement.log

check-floorplan-top:
	@mkdir -p $(CHECKS)
	STAGE=final ODB=$(TOP)/6_final.odb $(FLOORPLAN) 2>&1 | tee $(CHECKS)/floorplan_top.log

# TopMetal2 wide-line spacing
# Only the top has TopMetal2, which its grid's straps and ring use.
check-tm2-spacing:
	@mkdir -p $(CHECKS)
	DB=$(TOP)/6_final.odb $(OPENROAD) scripts/check_tm2_spacing.tcl 2>&1 | tee $(CHECKS)/tm2_spacing.log

# nets whose extraction by OpenROAD does not join every pin
check-split-nets-tile:
	@mkdir -p $(CHECKS)
	ODB=$(TILE)/6_final.odb $(OPENROAD) scripts/split_nets.tcl 2>&1 | tee $(CHECKS)/split_nets_tile.log

check-split-nets-top:
	@mkdir -p $(CHECKS)
	ODB=$(TOP)/6_final.odb $(OPENROAD) scripts/split_nets.tcl 2>&1 | tee $(CHECKS)/split_nets_top.log

# reach of the spare islands
SPARE_REACH := $(OPENROAD) scripts/check_spare_reach.tcl

check-spare-reach-tile:
	@mkdir -p $(CHECKS)
	ODB=$(TILE)/6_final.odb LIMIT=150 $(SPARE_REACH) 2>&1 | tee $(CHECKS)/spare_reach_tile.log

check-spare-reach-top:
	@mkdir -p $(CHECKS)
	USED_SPARES=$(USED_SPARES) ODB=$(TOP)/6_final.odb LIMIT=250 $(SPARE_REACH) 2>&1 | tee $(CHECKS)/spare_reach_top.log

# checks on faulty copies of the tile
# Each target passes when its check fails on a copy of the tile for the fault put in (the islands removed, or a
# functional flop's clock moved to a tie-low cell). The reason is read from the log, since a copy that could not be
# read would fail the check as well.
FAULTS := $(CHECKS)/faults
tied_flop = $$(sed -n 's|^tie_flop_clock: \(.*\)/CLK moved from .*|\1|p' $(1))

check-spare-faults: check-spare-reach-bad check-gate-tied-clock check-handoff-tied-clock

check-spare-reach-bad:
	@mkdir -p $(FAULTS)
	ODB=$(TILE)/6_final.odb OUTPUT=$(FAULTS)/tile_no_spares.odb $(OPENROAD) scripts/remove_spares.tcl
	! ODB=$(FAULTS)/tile_no_spares.odb LIMIT=150 $(SPARE_REACH) 2>&1 | tee $(FAULTS)/spare_reach_none.log
	grep -q '^spare_reach: no spare island found' $(FAULTS)/spare_reach_none.log
	SIDE=west ODB=$(TILE)/6_final.odb OUTPUT=$(FAULTS)/tile_east_spares.odb $(OPENROAD) scripts/remove_spares.tcl
	! ODB=$(FAULTS)/tile_east_spares.odb LIMIT=150 $(SPARE_REACH) 2>&1 | tee $(FAULTS)/spare_reach_east.log
	grep -q '^spare_reach: .* cells lie more than 150 um from every island' $(FAULTS)/spare_reach_east.log

check-gate-tied-clock:
	@mkdir -p $(FAULTS)
	ODB=$(TILE)/4_1_global_place.odb OUTPUT=$(FAULTS)/tile_gate_tied.odb $(OPENROAD) scripts/tie_flop_clock.tcl \
	  2>&1 | tee $(FAULTS)/tie_gate.log
	! ODB=$(FAULTS)/tile_gate_tied.odb SDC=$(TILE_SDC) $(OPENROAD) scripts/flow_gate.tcl 2>&1 | tee $(FAULTS)/gate.log
	grep 'unclocked register/latch pin' $(FAULTS)/gate.log | grep -qF "$(call tied_flop,$(FAULTS)/tie_gate.log)/CLK"

# the handed-off constraints and parasitics of the tile, with a netlist of the faulty copy
# The parasitics still place the tied clock pin on its old net, so sta also warns about that pin (1651).
check-handoff-tied-clock:
	@mkdir -p $(FAULTS)
	@for file in $(HANDOFF_TILE)/rsmp_tile_func.sdc $(HANDOFF_TILE)/rsmp_tile_max.spef; do \
	  test -f $$file || { echo "FAIL check-handoff-tied-clock: missing $$file"; exit 1; }; \
	done
	ODB=$(TILE)/6_final.odb OUTPUT=$(FAULTS)/tile_final_tied.odb NETLIST=$(FAULTS)/tile_final_tied.v \
	  $(OPENROAD) scripts/tie_flop_clock.tcl 2>&1 | tee $(FAULTS)/tie_handoff.log
	! DESIGN=rsmp_tile NETLIST=$(FAULTS)/tile_final_tied.v CORNER=slow SDC=$(HANDOFF_TILE)/rsmp_tile_func.sdc \
	  SPEF=$(HANDOFF_TILE)/rsmp_tile_max.spef $(STA) flow/handoff/check_timing.tcl 2>&1 | tee $(FAULTS)/handoff.log
	grep -q '^FAIL check_timing' $(FAULTS)/handoff.log
	grep -A1 '^Warning: There is 1 unclocked register/latch pin' $(FAULTS)/handoff.log \
	  | grep -qF "$(call tied_flop,$(FAULTS)/tie_handoff.log)/CLK"
