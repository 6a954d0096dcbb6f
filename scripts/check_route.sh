#!/bin/bash
# usage: check_route.sh BUILD_FOLDER
# Holds the routed build to zero router violations and to no negative worst slack in any mode and corner.
set -u
build=$1
failed=0

report_fail() {
    echo "FAIL $1"
    failed=1
}

# router violations
route_log=$build/logs/12_detail_route_wires.log
if [ ! -f "$route_log" ]; then
    report_fail "router: no log $route_log"
else
    count=$(grep -o 'Number of violations = [0-9]*' "$route_log" | tail -1 | grep -o '[0-9]*$')
    if [ -z "$count" ]; then
        report_fail "router: no violation count in $route_log"
    elif [ "$count" -ne 0 ]; then
        report_fail "router: $count violations"
    else
        echo "PASS router: 0 violations"
    fi
fi

# worst slack of each mode and corner
for mode in func shift; do
    for corner in slow fast; do
        report=$build/reports/final_${mode}_${corner}_timing.rpt
        if [ ! -f "$report" ]; then
            report_fail "slack $mode $corner: no report $report"
            continue
        fi
        for kind in max min; do
            slack=$(awk -v kind=$kind '$1 == "worst" && $2 == "slack" && $3 == kind { print $4 }' "$report" | tail -1)
            if ! [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
                report_fail "slack $mode $corner $kind: no figure in $report"
            elif awk -v value="$slack" 'BEGIN { exit !(value < 0) }'; then
                report_fail "slack $mode $corner $kind: $slack ps"
            else
                echo "PASS slack $mode $corner $kind: $slack ps"
            fi
        done
    done
done

exit $failed
