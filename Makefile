SIGNOFF_CONFIG := signoff/hatchettite_bert.toml
SIGNOFF_JOBS ?= 6

.PHONY: all ci ci-function ci-flow lock function function-mutants function-eco1 early

all: place

include $(sort $(wildcard mk/*.mk))

lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function

function-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# the ECO's configuration on the patched copy
function-eco1: eco1-src
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function-eco1

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(HB_RESULTS)/$(HB_VARIANT)/3_place.odb --out build/signoff/early

# .ci/run runs the two halves side by side
ci-function: lock model-test cases-check gap-cases xcheck unit function-mutants function-eco1

ci-flow: place flow-check early

ci: ci-function ci-flow
