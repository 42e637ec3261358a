SIGNOFF_OUT ?= build/signoff/full
OWN_CHECKS ?= xcheck scan-sim lane-report clock-report port-hold-report hold-near-report inner-setup-report util-check vt-check hold-buffer-check \
  views-lef-check views-liberty-check gap-check
FINAL_ODB = $(HB_RESULTS)/$(HB_VARIANT)/6_final.odb

.PHONY: signoff own-checks signoff-run

# An own check that fails must stand in signoff/pending under its own name.
# Each runs with -k, so that a part that fails (one corner, one mode) does
# not keep its other parts from being judged.
own-checks: finish views
	@mkdir -p build/signoff
	@: > build/signoff/own-checks.txt; status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -k $$check ODB=$(FINAL_ODB) > build/signoff/$$check.log 2>&1; then \
	    result="passed"; \
	  elif grep -q "^$$check " signoff/pending; then \
	    result="failed, listed in signoff/pending"; \
	  else \
	    result="failed, not listed"; status=1; \
	  fi; \
	  echo "$$check $$result" | tee -a build/signoff/own-checks.txt; \
	done; \
	exit $$status

signoff-run: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

# Release 1.2 and then its ECO: every part runs whatever the others give, and
# any can fail the target.
signoff: finish
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status
