#!/bin/bash
# usage: check_handoff.sh HANDOFF_FOLDER BUILD_FOLDER WORK_FOLDER
# Reads every hand-off view back in sessions of its own and holds it to the layout and the flow's final timing.
set -u
handoff=$1
build=$2
work=$3
corners=${CHECK_CORNERS:-slow typical fast}
modes=${CHECK_MODES:-func shift}
parts=${CHECK_PARTS:-files lef gds netlist timing liberty}
jobs=${CHECK_JOBS:-4}
limit=${CHECK_TIMEOUT:-1800}
def=$build/final/final.def
kit=$FLOW_HOME/platforms/asap7
scripts=$(dirname "$0")
failed=0

report_fail() {
    echo "FAIL $1"
    failed=1
}

wants() {
    [[ " $parts " == *" $1 "* ]]
}

rm -rf "$work"
mkdir -p "$work"

# views
views="$handoff/helmsley_p2p.gds $handoff/helmsley_p2p.v $handoff/helmsley_p2p_scan_chains.txt $handoff/helmsley_p2p.lef"
for mode in $modes; do for corner in $corners; do views="$views $handoff/helmsley_p2p_${mode}_$corner.sdc"; done; done
for corner in $corners; do views="$views $handoff/helmsley_p2p_$corner.spef $handoff/helmsley_p2p_$corner.lib"; done
if wants files; then
    missing=0
    for view in $views; do
        if [ ! -s "$view" ]; then
            report_fail "views: $view missing or empty"
            missing=1
        fi
    done
    [ $missing -eq 0 ] && echo "PASS views: $(echo $views | wc -w) files"
    if [ ! -s "$def" ]; then
        report_fail "views: no layout $def to compare with"
    fi
fi

# sessions
# Each runs in the background, at most CHECK_JOBS at once, and writes its log with its exit code and time.
session() {
    local name=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    (
        start=$(date +%s)
        timeout "$limit" "$@" > "$work/$name.log" 2>&1
        echo "exit $? after $(( $(date +%s) - start )) s" >> "$work/$name.log"
    ) &
}

environment="CHECK_HANDOFF=$handoff CHECK_WORK=$work"
if wants lef; then
    session lef env $environment CHECK_DEF=$def openroad -exit -no_init $scripts/handoff_layout.tcl
fi
if wants gds; then
    session gds $PYTHON_EXE $scripts/handoff_gds.py --gds $handoff/helmsley_p2p.gds --def $def --top helmsley_p2p \
        --layers $kit/KLayout/asap7.lyp --tech-lef $kit/lef/asap7_tech_1x_201209.lef
fi
if wants netlist; then
    session netlist env $environment sta -no_init -exit $scripts/handoff_netlist.tcl
fi
if wants timing; then
    for corner in $corners; do
        for mode in $modes; do
            session timing_${mode}_$corner env $environment CHECK_CORNER=$corner CHECK_MODE=$mode \
                CHECK_FLOW_SLACK=$build/reports/final_slack_${mode}_$corner.rpt sta -no_init -exit $scripts/handoff_timing.tcl
        done
    done
fi
if wants liberty; then
    for corner in $corners; do
        session liberty_$corner bash -c "env $environment CHECK_CORNER=$corner CHECK_PHASE=block sta -no_init -exit \
            $scripts/handoff_liberty.tcl && env $environment CHECK_CORNER=$corner CHECK_PHASE=model sta -no_init -exit \
            $scripts/handoff_liberty.tcl"
    done
fi
wait

# verdicts
# Each session must give a verdict on each of its items, and exit with 0 exactly when it failed none. A warning
# or an error between a session's reading marks (a view that the tool read with complaints) fails too.
declare -A items=(
    [lef]="size|signal pins|supply pins|notch|pins outside the notch"
    [gds]="top|instances|layers"
    [netlist]="netlist|scan chains"
    [timing]="sdc|spef|slack setup|slack hold"
    [liberty]="ports|setup arcs|hold arcs|out arcs|setup margin|clock-to-output"
)
for log in "$work"/*.log; do
    [ -e "$log" ] || continue
    name=$(basename "$log" .log)
    kind=${name%%_*}
    grep '^PASS\|^FAIL\|^note' "$log"
    grep -q '^FAIL' "$log" && failed=1
    code=$(sed -n 's/^exit \([0-9]*\) after [0-9]* s$/\1/p' "$log" | tail -1)
    if [ -z "$code" ]; then
        report_fail "$name: no exit code in $log"
    elif [ "$code" -ne 0 ] && ! grep -q '^FAIL' "$log"; then
        report_fail "$name: stopped with code $code and no verdict, see $log"
    elif [ "$code" -eq 0 ] && grep -q '^FAIL' "$log"; then
        report_fail "$name: failed items but exit code 0"
    fi
    IFS='|' read -r -a wanted <<< "${items[$kind]}"
    for item in "${wanted[@]}"; do
        case $kind in
            gds|lef) pattern="^\(PASS\|FAIL\) $kind $item:" ;;
            liberty) pattern="^\(PASS\|FAIL\) liberty [a-z]* $item" ;;
            timing) pattern="^\(PASS\|FAIL\) $item [a-z]* [a-z]*:" ;;
            *) pattern="^\(PASS\|FAIL\) $item:" ;;
        esac
        grep -q "$pattern" "$log" || report_fail "$name: no verdict on $item"
    done
    complaints=$(sed -n '/^check: reading /,/^check: read /p' "$log" | grep -i 'warning\|error' \
        | grep -v 'module TAPCELL_ASAP7_75t_R not found')
    if [ -n "$complaints" ]; then
        report_fail "$name: the view was read with complaints: $(echo "$complaints" | head -1)"
    fi
    echo "time $name: $(sed -n 's/^exit [0-9]* after \([0-9]*\) s$/\1/p' "$log") s"
done

if [ $failed -eq 0 ]; then
    echo "handoff read-back passed"
else
    echo "handoff read-back FAILED"
fi
exit $failed
