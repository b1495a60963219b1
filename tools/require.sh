#!/usr/bin/env bash
# Fails unless the team's synthesis, layout, simulation and equivalence tools are on PATH
status=0
for command in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null; then
    echo "$command is not installed" >&2
    status=1
  fi
done
exit $status
