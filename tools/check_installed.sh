#!/usr/bin/env bash
# the team's tools and the open tools of the flow, which no package registry serves
status=0
for command in signoff verilator yosys openroad gatesyn laypnr eqcheck poppy; do
  command -v "$command" >/dev/null || { echo "not installed: $command"; status=1; }
done
exit $status
