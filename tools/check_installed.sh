#!/usr/bin/env bash
# Installed tools

# report each tool the flow and the checks call
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator klayout; do
  if command -v "$tool" > /dev/null; then
    echo "tools: found $tool at $(command -v "$tool")"
  else
    echo "tools: $tool is not installed"
    missing=1
  fi
done
exit "$missing"
