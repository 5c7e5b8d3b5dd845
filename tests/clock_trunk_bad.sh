#!/bin/sh
# The clock trunk report must reject a narrowed trunk wire, a trunk hop on Metal2 and Metal3 away from any pin,
# a Metal3 escape just beyond the pin-access allowance and an unrouted trunk net, and must fail at the top when
# it finds no path to a partition's clock pin.
log=$(mktemp)
trap 'rm -f "$log"' EXIT

if python3 scripts/clock_trunk_report.py ring_engine --database tests/cases/clock_trunk_bad/ring_engine.def >"$log" 2>&1; then
    echo "FAIL: scripts/clock_trunk_report.py accepted tests/cases/clock_trunk_bad"
    exit 1
fi

for miss in "clk_root: 0.200 um wide, under the rule's 0.400 um" "clk_west: off Metal4 and Metal5" "clk_east: no routing"; do
    if ! grep -qF "FAIL $miss" "$log"; then
        echo "FAIL: scripts/clock_trunk_report.py did not report $miss:"
        cat "$log"
        exit 1
    fi
done
if grep -q "^  FAIL clk:" "$log"; then
    echo "FAIL: scripts/clock_trunk_report.py rejected the conforming net clk:"
    cat "$log"
    exit 1
fi
grep "FAIL\|^clock_trunk" "$log"

# The same trunk with clk's Metal3 escape at u_root/A moved out to 1.6 um from the pin
if python3 scripts/clock_trunk_report.py ring_engine --database tests/cases/clock_trunk_bad/escape.def >"$log" 2>&1 || \
  ! grep -qF "FAIL clk: off Metal4 and Metal5, 1.6 um from u_root/A" "$log"; then
    echo "FAIL: scripts/clock_trunk_report.py passed a Metal3 escape 1.6 um from u_root/A:"
    cat "$log"
    exit 1
fi
grep "FAIL clk:" "$log"

if python3 scripts/clock_trunk_report.py brc_core --database tests/cases/clock_trunk_bad/ring_engine.def >"$log" 2>&1; then
    echo "FAIL: scripts/clock_trunk_report.py found a top-level trunk in a design with no partition"
    exit 1
fi
grep "^clock_trunk" "$log"
echo "PASS: scripts/clock_trunk_report.py rejects tests/cases/clock_trunk_bad"
