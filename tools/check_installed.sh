#!/bin/sh
# Tools of the machine image that no package manager serves
set -eu

for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad sta; do
  command -v "$tool" >/dev/null 2>&1 || { echo "tools: $tool is not installed on this machine"; exit 1; }
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
test -d "$FLOW_HOME/platforms/asap7" || { echo "tools: no ASAP7 platform in $FLOW_HOME"; exit 1; }
echo "tools: all installed"
