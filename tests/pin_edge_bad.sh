#!/bin/sh
# The abstract's pin edge step must refuse a layout with a Metal3 wire inside the kept-out strip, and open the
# strip in the abstract of the same layout without it.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# LAYOUTS
write_def() {
    cat > "$work/$1.def" <<DEF
VERSION 5.8 ;
DESIGN edge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
BLOCKAGES 2 ;
  - LAYER Metal3 RECT ( 0 0 ) ( 100000 2520 ) ;
  - LAYER Metal5 RECT ( 0 0 ) ( 100000 2520 ) ;
END BLOCKAGES
NETS 1 ;
  - edge_net
    + ROUTED Metal3 ( 10000 $2 ) ( 40000 * ) ;
END NETS
END DESIGN
DEF
    cat > "$work/$1.tcl" <<TCL
read_lef $tech
read_def $work/$1.def
write_db $work/$1.odb
TCL
    openroad -no_init -no_splash -exit "$work/$1.tcl" > "$work/$1.log" 2>&1 || { cat "$work/$1.log"; exit 1; }
}
write_def bad 2000
write_def good 8000

# ABSTRACT
abstract() {
    cat > "$work/$1.lef" <<LEF
MACRO edge
  SIZE 100 BY 50 ;
  OBS
    LAYER Metal3 ;
     RECT  0.82 0 99 49 ;
    LAYER Metal5 ;
     RECT  0.82 0 99 49 ;
  END
END edge
LEF
    VIEW_ODB=$work/$1.odb VIEW_OUT=$work/$1.lef openroad -python -no_splash -exit flow/common/abstract_pin_edge.py \
      > "$work/$1.out" 2>&1
}
if abstract bad || ! grep -q "^pin edge: FAIL" "$work/bad.out" || grep -q "2.52" "$work/bad.lef"; then
    echo "FAIL: flow/common/abstract_pin_edge.py accepted a Metal3 wire inside the strip:"
    cat "$work/bad.out"
    exit 1
fi
grep "^pin edge" "$work/bad.out"
if ! abstract good || [ "$(grep -c 'RECT  0.82 2.52 99 49' "$work/good.lef")" != 2 ]; then
    echo "FAIL: flow/common/abstract_pin_edge.py did not open the strip of a clean layout:"
    cat "$work/good.out" "$work/good.lef"
    exit 1
fi
echo "PASS: flow/common/abstract_pin_edge.py refuses a wire inside the pin edge strip"
