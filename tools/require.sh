#!/bin/bash
# Fails unless every tool that the flow and its checks call is on PATH.
for tool in gatesyn laypnr poppy eqcheck openroad klayout verilator yosys signoff; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
