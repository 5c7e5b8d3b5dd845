#!/bin/sh
# flow/common/eco_open.sh on made-up logs: a log with nothing open reads closed, one with an antenna net or a slow
# net reads open, and a log without the line, with a cut line, or missing, is an error.
set -u
cd "$(dirname "$0")/.."
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
status=0
expect() {
    want=$1
    shift
    got=$(flow/common/eco_open.sh "$@" 2>/dev/null) || got=error
    if [ "$got" != "$want" ]; then
        echo "eco_open_bad: $* read $got, expected $want" >&2
        status=1
    fi
}
printf 'ROUTE_REPAIR open antenna_nets 2 slow_nets 0 slew_pins 0 cap_pins 0 setup_endpoints 0 hold_endpoints 0\nROUTE_REPAIR open antenna_nets 0 slow_nets 0 slew_pins 0 cap_pins 0 setup_endpoints 0 hold_endpoints 0\n' > "$dir/closed.log"
printf 'ROUTE_REPAIR open antenna_nets 2 slow_nets 0 slew_pins 0 cap_pins 0 setup_endpoints 0 hold_endpoints 0\n' > "$dir/antenna.log"
printf 'ROUTE_REPAIR open antenna_nets 0 slow_nets 10 slew_pins 0 cap_pins 0 setup_endpoints 0 hold_endpoints 0\n' > "$dir/slow.log"
printf 'ROUTE_REPAIR after setup_wns 0.087\n' > "$dir/none.log"
printf 'ROUTE_REPAIR open antenna_nets 0 slow_nets 0 slew_pins\n' > "$dir/cut.log"
expect closed "$dir/closed.log"
expect open "$dir/antenna.log"
expect open "$dir/slow.log"
expect error "$dir/none.log"
expect error "$dir/cut.log"
expect error "$dir/missing.log"
[ $status -eq 0 ] && echo "eco_open_bad: PASS"
exit $status
