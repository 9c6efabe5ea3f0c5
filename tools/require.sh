#!/bin/bash
# the installed tools that the build and the checks call
status=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
