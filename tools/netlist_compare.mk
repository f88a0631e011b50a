# The functional ECO's call of the equivalence checker. It stands apart from tools.mk, whose content the
# synthesis stamp hashes, so that adding it leaves the 1.1 build as it is.

# netlist_compare WORK_DIR BASE NEW: lists in WORK_DIR/differences.txt the points of NEW, a synthesis netlist,
# whose function differs from BASE's, and the registers that either lacks
netlist_compare = tools/netlist_compare.sh $(1) $(2) $(3)
