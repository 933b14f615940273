#!/bin/bash
# ------------------------------------------------------------------
# check_tools.sh  Fails when a tool of the flow is missing
# ------------------------------------------------------------------

status=0
for command in yosys openroad signoff verilator gatesyn laypnr eqcheck poppy; do
  if ! command -v $command > /dev/null; then
    echo "missing on PATH: $command"
    status=1
  fi
done
exit $status
