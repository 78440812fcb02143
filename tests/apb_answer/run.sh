#!/bin/sh
# APB answer crossing under a core reset, in Icarus. Extra arguments go to iverilog.
# APB_ANSWER_RTL names another RTL folder, such as a patched copy.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${APB_ANSWER_RTL:-$root/rtl}
work=${APB_ANSWER_WORK:-$(mktemp -d)}
limit=${APB_ANSWER_TIME_LIMIT:-120}
mkdir -p "$work"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "missing tool: $tool"
done

for file in "$here/apb_answer_tb.v" "$rtl/waterbuck_dpc.v" "$rtl/dpc_reg_core.v" "$root/sim/ICGx1_ASAP7_75t_L.v"; do
    [ -f "$file" ] || fail "missing file: $file"
done

echo "RTL: $rtl"

iverilog -g2012 -s apb_answer_tb -o "$work/apb_answer.vvp" "$@" \
    "$here/apb_answer_tb.v" "$rtl"/*.v "$root"/sim/*.v > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    cat "$work/compile.log"
    fail "compile failed"
fi

timeout "$limit" vvp -n "$work/apb_answer.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v '^[0-9]* passed, [0-9]* failed$' "$work/sim.log"
[ $status -ne 124 ] || fail "simulation stopped after $limit s"

summary=$(grep '^[0-9]* passed, [0-9]* failed$' "$work/sim.log" | tail -n 1)
[ -n "$summary" ] || fail "simulation ended without a result"
[ $status -eq 0 ] || fail "vvp exited with status $status"
echo "$summary"

passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
