.PHONY: interface-report interface-func interface-shift

interface-figure = [ ]+-?[0-9]+\.[0-9] (ps|fF)(  (estimate|short))*
interface-count = [ ]+[0-9]+

# the interface sheet's figures, one mode and one corner a session
interface-report: interface-func interface-shift
interface-func interface-shift: interface-%:
	@export HB_REPORT_MODE=$*; \
	$(call reports-openroad,interface-$*,flow/scripts/interface_report.tcl,$(report-header)|^mode +$*$$|^(clk_core|rx_fclk[01]|ring_clk) (sinks$(interface-count)|insertion (min|mean|max)$(interface-figure))$$|^tx_fclk[01] pin delay (min|max)$(interface-figure)$$|^scan_en held at +[01]$$|^(rx[01]|tx[01]|req[01]|lop[01]|ring_(in|out)|scan_(in|out)\[[0-7]\]) (ports$(interface-count)|[a-z_ 01]+$(interface-figure)|pin drivers +[A-Za-z0-9_]+( [A-Za-z0-9_]+)*)$$|^margins short$(interface-count)$$|^interface-$* report (passed|failed))
