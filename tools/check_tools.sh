#!/usr/bin/env bash
# Fails when a tool the project runs is not installed.
set -u
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "required tool '$tool' is not installed" >&2
    status=1
  fi
done
exit $status
