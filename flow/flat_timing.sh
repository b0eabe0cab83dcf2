#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing in every mode and corner
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

export REPORT_DIR=${REPORT_DIR:-build/checks/flat_timing}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
threads=${THREADS:-2}
sta=${STA:-sta}

mkdir -p "$REPORT_DIR/logs"
rm -f "$REPORT_DIR/summary.rpt"

# One session for each mode and corner
failed=0
header=1
for mode in $modes; do
    for corner in $corners; do
        log=$REPORT_DIR/logs/${mode}_$corner.log
        summary=$REPORT_DIR/$mode/$corner/summary.rpt
        rm -f "$summary"
        start=$(date +%s)
        MODE=$mode CORNER=$corner "$sta" -no_init -no_splash -threads "$threads" -exit flow/flat_timing.tcl \
            > "$log" 2>&1
        status=$?
        echo "flat timing $mode $corner: exit $status after $(( $(date +%s) - start )) s, log in $log"
        if [ -f "$summary" ]; then
            if [ $header -eq 1 ]; then
                head -n 1 "$summary" >> "$REPORT_DIR/summary.rpt"
                header=0
            fi
            tail -n +2 "$summary" >> "$REPORT_DIR/summary.rpt"
        fi
        if [ $status -ne 0 ]; then
            failed=$((failed + 1))
            grep -E '^(Error|FAIL)' "$log" | head -n 5
        fi
    done
done

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

[ -f "$REPORT_DIR/summary.rpt" ] && cat "$REPORT_DIR/summary.rpt"
if [ $failed -ne 0 ]; then
    echo "FAIL flat timing: $failed of the sessions failed"
    exit 1
fi
echo "PASS flat timing"
