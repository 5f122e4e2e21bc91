#!/bin/bash
# Runs an eco step again while it ends with code 3, which flow/eco_route.tcl
# gives after listing a pin that the router found no access point for.
set -o pipefail
log=$1
shift
for attempt in 1 2 3; do
  "$@" 2>&1 | tee "$log"
  status=$?
  if [ $status -ne 3 ]; then exit $status; fi
  cp "$log" "$log.$attempt"
done
exit 3
