# own simulation checks on the changed RTL and bench
ECO_CHECK_INPUTS := DESIGN_JSON=designs/rsmp_top_eco.json BENCH_DIR=$(ECO_SRC)/tb

.PHONY: eco-check-xprop eco-check-root-gates

eco-check-xprop: $(ECO_SRC)/applied
	$(ECO_CHECK_INPUTS) scripts/xcheck.sh $(CHECKS)/eco_xcheck

eco-check-root-gates: $(ECO_SRC)/applied
	$(ECO_CHECK_INPUTS) scripts/root_gates.sh $(CHECKS)/eco_root_gates
