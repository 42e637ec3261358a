MURPHI_SOURCES := model/murphi/ring_access.m model/murphi/table_pipeline.m
MURPHI_BUILD ?= $(CURDIR)/build/murphi
MURPHI_TIME_LIMIT ?= 300
MURPHI_THREADS ?= 4

.PHONY: model

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@for source in $(MURPHI_SOURCES); do \
	  name=$$(basename $$source .m); \
	  rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection off \
	    $(CURDIR)/$$source --output $(MURPHI_BUILD)/$$name.c || exit 1; \
	  cc -std=c11 -O2 -mcx16 $(MURPHI_BUILD)/$$name.c -o $(MURPHI_BUILD)/$$name -lpthread || exit 1; \
	  timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name ran past $(MURPHI_TIME_LIMIT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$$name.log; then \
	    echo "model: $$name failed, see $(MURPHI_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  grep -A2 'State Space Explored' $(MURPHI_BUILD)/$$name.log | tail -1 | sed "s/^[[:space:]]*/model: $$name /"; \
	done
