#!/bin/sh
# The four-state simulation must fail when one stream slice's valid register loses its reset, and when the
# APB slave's outputs are reset only at a pclk edge, which leaves them unknown before the first one.
cd "$(dirname "$0")/.."
output=${FOUR_STATE_OUT:-build/four_state}

# bad_input NAME PATCH PATTERN...: each pattern must name an unknown output in the failing run's log
bad_input() {
    name=$1
    patch_file=$2
    shift 2
    work=${output}_bad_$name
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"

    if ! patch -s -p1 -d "$work" < "$patch_file"; then
        echo "FAIL: $patch_file does not apply to rtl/"
        exit 1
    fi

    if FOUR_STATE_OUT="$work/run" tb/run_four_state.sh "$work/rtl" > "$work/run.log" 2>&1; then
        echo "FAIL: tb/run_four_state.sh passed on $patch_file"
        exit 1
    fi

    for pattern in "$@"; do
        if ! grep -q "^FOUR STATE ERROR .*: $pattern is X" "$work/run/four_state.log"; then
            echo "FAIL: tb/run_four_state.sh failed on $patch_file without finding \"$pattern\" unknown:"
            cat "$work/run.log"
            exit 1
        fi
    done

    grep "samples, first\|^FOUR STATE FAIL" "$work/run.log"
    echo "PASS: tb/run_four_state.sh fails on $patch_file"
}

bad_input no_reset tests/cases/four_state_no_reset.patch seg0_tx_tvalid seg3_tx_tvalid
bad_input apb_sync_reset tests/cases/four_state_apb_sync_reset.patch \
    "apb_pready before the first clock edge" "apb_pslverr before the first clock edge"
