# How each step of the flow is run on this team's tools. The Makefile names only the variables below.

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# synthesize NETLIST_DIR SDC RTL...: writes NETLIST_DIR/synth.v and NETLIST_DIR/stages
synthesize = gatesyn --run-record $(1)/synth.record.json tools/synth.tcl $(DESIGN) $(LANES) $(abspath $(1)) $(THREADS) $(2) $(3)

# layout STAGE: runs flow/STAGE.tcl with the flow's variables in the environment
layout = laypnr -exit flow/$(1).tcl

# equivalence WORK_DIR NETLIST: proves NETLIST equal to the RTL, scan held off
equivalence = tools/equivalence.sh $(1) $(2)
