#!/usr/bin/env bash
# Host-table ECO, spacing repair stage on the merged database (route.odb, every net regular):
# the router's check of the whole layout; while it finds markers, the rerouted nets that they name
# are routed again along their own path (wire_guides.py, repair_route.tcl), and the layout is
# checked again. A marker that names no rerouted net sends every net that it names (and see
# wire_guides.py for nets that a round routed before). Up to five rounds. Leaves repaired.odb, reports/repair_nets_R.txt and reports/repair_drc_R.rpt.
# usage: ECO_DIR=... ECO_FLOW=... OPENROAD="openroad ..." repair.sh
set -euo pipefail
eco=$ECO_DIR
logs=$ECO_FLOW/logs
here=$(dirname "$0")
work=$eco/repair
rounds=5
# ECO_REPAIR_FROM=R (R > 1) takes up a stage that stopped in round R, from round R - 1's database
# and check
from=${ECO_REPAIR_FROM:-1}
if [ "$from" = 1 ]; then
    rm -rf "$work" "$eco/repaired.odb" "$eco"/reports/repair_*
fi
mkdir -p "$work" "$logs"

count() {
    local markers
    markers=$(grep -c '^violation type:' "$1" || true)
    if [ "$markers" = 0 ] && grep -q . "$1"; then
        echo "eco1 repair: $1 holds text but no marker that this stage can read" >&2
        exit 1
    fi
    echo "$markers"
}
check() {
    cat "$eco/reports/routed_nets.txt" "$eco"/reports/repair_nets_*.txt 2>/dev/null > "$work/rerouted_$2.txt" || true
    ECO_REPAIR_MODE=check ECO_REPAIR_IN=$1 ECO_REPAIR_REPORT=$eco/reports/repair_drc_$2.rpt \
        ECO_REPAIR_DEF=$work/check_$2.def ECO_REPAIR_REROUTED=$work/rerouted_$2.txt \
        ECO_REPAIR_NETS=$eco/reports/repair_nets_$(($2 + 1)).txt ECO_REPAIR_GUIDES=$work/repair_$(($2 + 1)).guide \
        $OPENROAD -log "$logs/eco1_repair_check_$2.log" "$here/repair_route.tcl"
    test -f "$eco/reports/repair_drc_$2.rpt"
}

db=$eco/route.odb
round=0
if [ "$from" = 1 ]; then
    check "$db" 0
    markers=$(count "$eco/reports/repair_drc_0.rpt")
    echo "eco1 repair: the check of the merged route finds $markers markers"
else
    round=$((from - 1))
    db=$work/repair_$round.odb
    test -f "$db" -a -f "$eco/reports/repair_nets_$from.txt" -a -f "$work/repair_$from.guide"
    rm -f "$eco/reports/repair_nets_$((from + 1)).txt" "$work/repair_$from.odb"
    markers=$(count "$eco/reports/repair_drc_$round.rpt")
fi
while [ "$markers" != 0 ]; do
    round=$((round + 1))
    [ $round -le $rounds ] || { echo "eco1 repair: $markers markers after $rounds rounds"; exit 1; }
    ECO_REPAIR_MODE=route ECO_REPAIR_ROUND=$round ECO_REPAIR_IN=$db ECO_REPAIR_OUT=$work/repair_$round.odb \
        ECO_REPAIR_NETS=$eco/reports/repair_nets_$round.txt ECO_REPAIR_GUIDES=$work/repair_$round.guide \
        ECO_REPAIR_REPORT=$eco/reports/repair_route_drc_$round.rpt \
        ECO_REPAIR_ANTENNAS=$eco/reports/repair_antennas_$round.rpt \
        $OPENROAD -log "$logs/eco1_repair_route_$round.log" "$here/repair_route.tcl"
    echo "eco1 repair: round $round: the router leaves $(count "$eco/reports/repair_route_drc_$round.rpt") markers"
    db=$work/repair_$round.odb
    check "$db" $round
    markers=$(count "$eco/reports/repair_drc_$round.rpt")
    echo "eco1 repair: round $round: the check finds $markers markers"
done
cp "$db" "$eco/repaired.odb"
echo "eco1 repair: clean after $round rounds"
