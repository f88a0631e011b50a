# Messages of the tools that make picks out of their logs. It stands apart from tools.mk, whose content the
# synthesis stamp hashes, so that adding it leaves every earlier build as it is.

# The synthesis summary line: cells, registers, area and the clock estimate
SYNTHESIS_SUMMARY := FLOW-040
