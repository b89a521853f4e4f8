#!/bin/bash
# The team's tools that the make targets call.
status=0
for tool in gatesyn laypnr eqcheck poppy; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
