#!/bin/sh
# Reads the last "ROUTE_REPAIR open" line of a repair stage's log (flow/common/route_repair.tcl) and prints
# "open" when the stage left an antenna net, a slow net, a pin over the slew or capacitance limit or a setup or
# hold miss, and "closed" when it left none. A log without that line, or with a line that does not parse, is an
# error, so that a stage that stopped early never reads as closed.
log=$1
if [ ! -f "$log" ]; then
    echo "eco_open: no log $log" >&2
    exit 1
fi
line=$(grep '^ROUTE_REPAIR open ' "$log" | tail -n 1)
if [ -z "$line" ]; then
    echo "eco_open: $log has no ROUTE_REPAIR open line" >&2
    exit 1
fi
if ! echo "$line" | grep -Eq '^ROUTE_REPAIR open antenna_nets [0-9]+ slow_nets [0-9]+ slew_pins [0-9]+ cap_pins [0-9]+ setup_endpoints [0-9]+ hold_endpoints [0-9]+$'; then
    echo "eco_open: cannot read '$line' in $log" >&2
    exit 1
fi
if echo "$line" | grep -Eq ' [1-9][0-9]*( |$)'; then
    echo open
else
    echo closed
fi
