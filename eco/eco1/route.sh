#!/usr/bin/env bash
# Host-table ECO, route stage: the passes of route_held.tcl until one is clean (no marker, no
# short), then the slew check of that route, and, if it lists nets, further passes that route
# them again along their release 1.0 wiring. A net that a later check lists again with a pin over
# the limit itself is lifted to M6 and M7 (its start guides moved up, route_held.tcl) in a
# further round; nets between 90% of the limit and the limit are left as they are then. In the
# seventh route one lift to M4 and M5 gained 16 ps on net12846 (336.0 to 320.3 ps), the lift to
# M6 and M7 took it under 300 ps, and lifting nets under the limit as well gave a new slow net
# in each round. Leaves routed.def and reports/routed_nets.txt.
# usage: ECO_DIR=... ECO_FLOW=... OPENROAD="openroad ..." LEFS... route.sh
set -euo pipefail
eco=$ECO_DIR
logs=$ECO_FLOW/logs
here=$(dirname "$0")
last=10
slew_rounds=4
rm -f "$eco/routed.def" "$eco/reports/slow_nets.txt" "$eco/reports/lifted_nets.txt" "$eco/reports/clean_pass.txt" \
    "$eco"/reports/slow_check_*.txt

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
slew_check() {
    local check=$eco/slew_check
    mkdir -p "$check/post_tmp"
    python3 "$here/splice.py" --edited "$eco/edited.def" --routed "$eco/routed.def" \
        --nets "$eco/reports/routed_nets.txt" --out "$eco/spliced.def"
    ECO_DIR=$eco $OPENROAD -log "$logs/eco1_merge_check_$1.log" "$here/merge.tcl"
    cp "$eco/route.odb" "$check/10_route.odb"
    FLOW_BUILD=$check $OPENROAD -log "$logs/eco1_extract_check_$1.log" "$here/../../flow/10_extract.tcl"
    ECO_DIR=$eco ECO_DB=$check/10_route.odb ECO_SPEF=$check/post_tmp/10_route.spef \
        $OPENROAD -log "$logs/eco1_slew_check_$1.log" "$here/slew_check.tcl"
    rm -rf "$check"
    # slew_check.tcl writes this round's list; slow_nets.txt keeps every round's nets, which
    # route_held.tcl guides by their start wiring
    mv "$eco/reports/slow_nets.txt" "$eco/reports/slow_check_$1.txt"
    cp "$eco/reports/over_limit_nets.txt" "$eco/reports/over_limit_$1.txt"
}
touch "$eco/reports/lifted_nets.txt"
: > "$eco/reports/slow_all.txt"
round=0
while :; do
    round=$((round + 1))
    slew_check $round
    listed=$eco/reports/slow_check_$round.txt
    # nets listed for the first time go along their start wiring; nets listed again with a pin
    # over the limit are lifted to M6 and M7 (two lines in lifted_nets.txt), once
    again=$(grep -xF -f <(grep . "$eco/reports/over_limit_nets.txt" || true) \
        <(grep -xF -f <(grep . "$eco/reports/slow_all.txt" || true) "$listed" || true) \
        | grep -vxF -f <(grep . "$eco/reports/lifted_nets.txt" || true) || true)
    new=$(grep -vxF -f <(grep . "$eco/reports/slow_all.txt" || true) <(grep . "$listed" || true) || true)
    if [ -z "$again$new" ]; then
        left=$(grep -c . "$listed" || true)
        echo "eco1 route: slew check $round lists no new net and no net over the limit that can be lifted ($left listed)"
        cat "$eco/reports/slow_all.txt" > "$eco/reports/slow_nets.txt"
        exit 0
    fi
    [ $round -le $slew_rounds ] || { echo "eco1 route: slow nets after $slew_rounds slew rounds"; exit 1; }
    sort -u "$eco/reports/slow_all.txt" <(grep . "$listed" || true) | grep . > "$eco/reports/slow_all.txt.new" || true
    mv "$eco/reports/slow_all.txt.new" "$eco/reports/slow_all.txt"
    cp "$eco/reports/slow_all.txt" "$eco/reports/slow_nets.txt"
    [ -z "$again" ] || printf '%s\n%s\n' "$again" "$again" >> "$eco/reports/lifted_nets.txt"
    echo "eco1 route: slew check $round: $(printf '%s' "$new" | grep -c . || true) nets along their start wiring," \
        "$(printf '%s' "$again" | grep -c . || true) lifted"
    printf '%s\n%s\n' "$new" "$again" | grep . > "$eco/reports/stubborn_nets_$pass.txt"
    : > "$eco/reports/blocking_nets_$pass.txt"
    rm -f "$eco/routed.def"
    while [ ! -f "$eco/routed.def" ]; do
        pass=$((pass + 1))
        [ $pass -le $last ] || { echo "eco1 route: no clean pass after slew check $round"; exit 1; }
        run_pass $pass
    done
    echo "eco1 route: pass $pass is clean after slew check $round"
done
