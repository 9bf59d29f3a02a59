# ECO 1: overrun clamp

ECO1_CONFIG := signoff/knysna_rp_eco1.toml
ECO1_SOURCE := build/eco1/src
ECO1_JOBS ?= 4

.PHONY: eco1-src eco1-model-test eco1-cases-check eco1-bench eco1-design

# Copy the frozen sources and apply the patches
eco1-src:
	eco/apply.sh eco1

# Run the patched model's own tests
eco1-model-test: eco1-src
	cd $(ECO1_SOURCE) && python3 -m unittest discover -s model/tests -t .

# Compare the cases that ECO 1 leaves alone with the frozen ones
eco1-cases-check: eco1-src
	diff -r -x errors -x clamp tests/cases $(ECO1_SOURCE)/tests/cases
	@echo "eco1-cases-check: every case but errors and clamp matches the frozen one"

# Run the bench, coverage and mutants on the patched RTL
eco1-bench: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(ECO1_JOBS) --out build/signoff_eco1_bench

# Check the patched copy's lock, design and bench, as CI does
eco1-design: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(ECO1_JOBS) --out build/signoff_eco1_design
