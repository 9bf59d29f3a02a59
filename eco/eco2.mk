# ECO 2: unmatched-name count

ECO2_CONFIG := signoff/knysna_rp_eco2.toml
ECO2_SOURCE := build/eco2/src
ECO2_JOBS ?= 4

.PHONY: eco2-src eco2-model-test eco2-cases-check eco2-bench eco2-design

# Copy the frozen sources and apply the ECO 1 and ECO 2 patches
eco2-src:
	eco/apply.sh eco2

# Run the patched model's own tests
eco2-model-test: eco2-src
	cd $(ECO2_SOURCE) && python3 -m unittest discover -s model/tests -t .

# Compare the cases that neither ECO changes beyond the new counter line
# Every counters.hex gains the UNMATCHED_COUNT read, errors and clamp change
# with ECO 1, and unmatched is new.
eco2-cases-check: eco2-src
	diff -r -x counters.hex -x errors -x clamp -x unmatched tests/cases $(ECO2_SOURCE)/tests/cases
	@echo "eco2-cases-check: every other case matches the frozen one"

# Run the bench, coverage and mutants on the patched RTL
eco2-bench: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(ECO2_JOBS) --out build/signoff_eco2_bench

# Check the patched copy's lock, design and bench, as CI does
eco2-design: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(ECO2_JOBS) --out build/signoff_eco2_design
