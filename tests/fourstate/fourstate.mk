# Four-state checks

FOURSTATE_NETLIST_ARGS ?=

.PHONY: fourstate-rtl fourstate-netlist

fourstate-rtl:
	tests/fourstate/run.sh

fourstate-netlist:
	tests/fourstate/run_netlist.sh $(FOURSTATE_NETLIST_ARGS)
