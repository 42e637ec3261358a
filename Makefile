SIGNOFF_CONFIG := signoff/hatchettite_bert.toml

.PHONY: all ci lock function function-mutants early check-placed

all: place

include $(sort $(wildcard mk/*.mk))

lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

function-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants
