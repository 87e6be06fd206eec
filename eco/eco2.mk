# RELEASE 1.5 ECO
# The transmit hold, made with spare cells and wires alone on the grade's 1.4 final database. make copies
# the 1.1 sources under build/, applies the patches of eco/eco1 and then those of eco/eco2 to the copy,
# synthesizes the patched RTL again for the proof, and runs the ECO stage on the grade's final database.
ECO2         = build/gfe_1g25_eco2
ECO2_SRC     = $(ECO2)/src
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/bench.patch eco/eco2/cases.patch
ECO2_PERIOD  = $(G25_PERIOD)

.PHONY: eco2_src eco2_cases eco2_model_test eco2_bench

# PATCHED SOURCES
# As for release 1.2, with clk_core at the grade's period in the copied design description.
$(ECO2)/stamps/src: FORCE
	$(call stamp,$(ECO1_SOURCES) $(wildcard $(ECO2_PATCHES)) eco/eco2.mk,$(ECO2_PERIOD))

$(ECO2)/design.json: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO2_SRC)/
	for patch in $(wildcard $(ECO2_PATCHES)); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  design["model"] = prefix + design["model"]; \
	  clock = [c for c in design["clocks"] if c["port"] == "clk_core"][0]; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[4]) / 1000; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO2_SRC)/design.json $(ECO2_SRC) $@ $(ECO2_PERIOD)

eco2_src: $(ECO2)/design.json

# MODEL AND BENCH OF THE ECO
eco2_cases: $(ECO2)/design.json
	python3 $(ECO2_SRC)/model/gen_cases.py --check

eco2_model_test: $(ECO2)/design.json
	python3 -m unittest discover -s $(ECO2_SRC)/model

eco2_bench: $(ECO2)/design.json
	BENCH_DESIGN=$(ECO2)/design.json PERIOD_NS=0.8 BENCH_SIM='$(BENCH_SIM)' tests/run_bench.sh $(ECO2)/bench

# CI
# The patched model, cases and bench, and sign-off's lock, design and bench groups of the ECO's level.
.PHONY: eco2_ci
eco2_ci: eco2_cases eco2_model_test eco2_bench
	signoff run signoff/gfe_1g25_eco2.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco2_ci \
	  > $(ECO2)/signoff_ci.out 2>&1 || { tail -40 $(ECO2)/signoff_ci.out; exit 1; }
	@grep -v "^ *note:" $(ECO2)/signoff_ci.out | tail -8
	@tail -1 $(ECO2)/signoff_ci.out | grep -q "^SIGNOFF PARTIAL" \
	  && ! grep -q "^FAIL\|^ERROR" $(ECO2)/signoff_ci.out
