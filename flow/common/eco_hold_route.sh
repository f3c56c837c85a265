#!/bin/bash
# Hold ECO detailed routing, run again while the router stops on a pin without an access point
#
# Usage: eco_hold_route.sh LOG RETOUCH ATTEMPTS COMMAND...
#
# The router can stop with DRT-1231 ("Pin ... does not have access point") on the pin of a net that
# the ECO did not touch and whose old wire it kept. The pin then goes into RETOUCH, the routing
# session (eco_hold_route.tcl) takes the wires off every net of that pin's cell, and of every cell
# that stands as it does under the supply straps, and the routing runs again from the same placed
# database. Any other failure, a pin that comes back, or
# ATTEMPTS runs without success stop the stage.
#
# ECO_ROUTE_SEED, when set, names a file of pins known to stop the router on this placement (one a
# line, '#' starts a comment). They go into RETOUCH before the first attempt, so that a known stop
# does not cost a failed attempt. A seed file that is missing, or that lists no pin, stops the stage.
set -euo pipefail
log=$1 retouch=$2 attempts=$3
shift 3
rm -f "$retouch"
if [ -n "${ECO_ROUTE_SEED:-}" ]; then
  if [ ! -f "$ECO_ROUTE_SEED" ]; then
    echo "ECO hold route: seed file $ECO_ROUTE_SEED is missing" >&2
    exit 1
  fi
  sed -e 's/#.*//' -e 's/[[:space:]]*$//' -e '/^$/d' "$ECO_ROUTE_SEED" > "$retouch"
  if [ ! -s "$retouch" ]; then
    echo "ECO hold route: seed file $ECO_ROUTE_SEED lists no pin" >&2
    exit 1
  fi
  echo "ECO hold route: $(wc -l < "$retouch") seeded pins from $ECO_ROUTE_SEED"
fi
for attempt in $(seq 1 "$attempts"); do
  if "$@"; then
    echo "ECO hold route: routed at attempt $attempt"
    exit 0
  fi
  if [ ! -f "$log" ]; then
    echo "ECO hold route: attempt $attempt failed and wrote no log $log" >&2
    exit 1
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "ECO hold route: attempt $attempt failed, and not on DRT-1231; see $log" >&2
    exit 1
  fi
  if [ -f "$retouch" ] && grep -qxF -- "$pin" "$retouch"; then
    echo "ECO hold route: DRT-1231 again on $pin after its cell's wires were taken off" >&2
    exit 1
  fi
  echo "$pin" >> "$retouch"
  cp "$log" "${log%.log}_attempt$attempt.log"
  echo "ECO hold route: attempt $attempt stopped with DRT-1231 on $pin; cells standing as its own does lose their wires"
done
echo "ECO hold route: no success in $attempts attempts; pins in $retouch" >&2
exit 1
