#!/usr/bin/env bash
# the installed tools that the flow, the checks and sign-off need
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
