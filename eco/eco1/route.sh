#!/usr/bin/env bash
# Host-table ECO, route stage: the passes of route_held.tcl until one is clean (no marker, no
# short), then the slew check of that route, and, if it lists nets, further passes that route
# them again along their release 1.0 wiring. Leaves routed.def and reports/routed_nets.txt.
# usage: ECO_DIR=... ECO_FLOW=... OPENROAD="openroad ..." LEFS... route.sh
set -euo pipefail
eco=$ECO_DIR
logs=$ECO_FLOW/logs
here=$(dirname "$0")
last=6
rm -f "$eco/routed.def" "$eco/reports/slow_nets.txt" "$eco/reports/clean_pass.txt"

run_pass() {
    ECO_DIR=$eco ECO_ROUTE_PASS=$1 $OPENROAD -log "$logs/eco1_route_$1.log" "$here/route_held.tcl"
}

# a clean route
pass=1
run_pass $pass
while [ ! -f "$eco/routed.def" ]; do
    pass=$((pass + 1))
    [ $pass -le $last ] || { echo "eco1 route: no clean pass"; exit 1; }
    run_pass $pass
done
echo "eco1 route: pass $pass is clean"

# its slew at SS, on a database merged and extracted as the release's stages do
check=$eco/slew_check
mkdir -p "$check/post_tmp"
python3 "$here/splice.py" --edited "$eco/edited.def" --routed "$eco/routed.def" \
    --nets "$eco/reports/routed_nets.txt" --out "$eco/spliced.def"
ECO_DIR=$eco $OPENROAD -log "$logs/eco1_merge_check.log" "$here/merge.tcl"
cp "$eco/route.odb" "$check/10_route.odb"
FLOW_BUILD=$check $OPENROAD -log "$logs/eco1_extract_check.log" "$here/../../flow/10_extract.tcl"
ECO_DIR=$eco ECO_DB=$check/10_route.odb ECO_SPEF=$check/post_tmp/10_route.spef \
    $OPENROAD -log "$logs/eco1_slew_check.log" "$here/slew_check.tcl"
rm -rf "$check"
if [ ! -s "$eco/reports/slow_nets.txt" ] || [ -z "$(tr -d '[:space:]' < "$eco/reports/slow_nets.txt")" ]; then
    echo "eco1 route: no slow net"
    exit 0
fi

# the slow nets again, along their start wiring
cp "$eco/reports/slow_nets.txt" "$eco/reports/stubborn_nets_$pass.txt"
: > "$eco/reports/blocking_nets_$pass.txt"
rm -f "$eco/routed.def"
while [ ! -f "$eco/routed.def" ]; do
    pass=$((pass + 1))
    [ $pass -le $last ] || { echo "eco1 route: no clean pass after the slow nets"; exit 1; }
    run_pass $pass
done
echo "eco1 route: pass $pass is clean after the slow nets"
