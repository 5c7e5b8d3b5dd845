#!/bin/sh
# The current-density check must reject a rail and a via over 70% of their limits, also a via whose nodes lie
# beside it, a segment that lies on no shape and a via entry between shapes that no via joins, and must fail on a
# sign-off folder with no current file.
case=tests/cases/current_density_bad
log=$(mktemp)
empty=$(mktemp -d)
trap 'rm -rf "$log" "$empty"' EXIT

if python3 scripts/check_current_density.py --signoff $case --database $case/layout/final.def >"$log" 2>&1; then
    echo "FAIL: scripts/check_current_density.py accepted $case"
    exit 1
fi
for miss in "FAIL   129.9%  VDD Metal1" "FAIL   125.0%  VDD Via1" "FAIL   107.1%  VDD Via1 Via1_XY (1 cuts) (8.00, 3.78) (10.00, 6.00)" \
    "FAIL  VDD Metal2 segment (15.00, 15.00) (18.00, 15.00) lies on no shape" \
    "FAIL  VDD Metal1-Metal2 via (5.00, 3.78) (5.00, 12.00) matches no via of the net"; do
    if ! grep -qF "$miss" "$log"; then
        echo "FAIL: scripts/check_current_density.py did not report '$miss':"
        cat "$log"
        exit 1
    fi
done
grep "FAIL\|^current_density" "$log"

if python3 scripts/check_current_density.py --signoff "$empty" --database $case/layout/final.def >"$log" 2>&1; then
    echo "FAIL: scripts/check_current_density.py passed a sign-off folder with no current file"
    exit 1
fi
if ! grep -q "no current file" "$log"; then
    echo "FAIL: scripts/check_current_density.py failed without naming the missing current file:"
    cat "$log"
    exit 1
fi
grep "^current_density" "$log"
echo "PASS: scripts/check_current_density.py rejects $case"
