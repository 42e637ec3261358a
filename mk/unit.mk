.PHONY: unit

unit:
	tests/unit/run_gen.sh
	tests/unit/run_ana.sh
	tests/unit/run_peri.sh
