#!/usr/bin/env bash
# ============================================================================
# run.sh  The GDS antenna check against small layouts of known result
# ============================================================================
#
# flow/check_antenna_gds.py must fail on a gate whose Metal1 breaks the
# ratio with no diode, and on one whose diode joins only through Metal2,
# and pass where the diode joins on Metal1. Usage: tests/antenna/run.sh WORK
set -euo pipefail
cd "$(dirname "$0")/../.."

work="${1:?usage: tests/antenna/run.sh WORK}"
python="${PYTHON_EXE:-python3}"
klayout="${KLAYOUT:-klayout}"
rm -rf "$work"
mkdir -p "$work"
"$python" tests/cases/antenna_gds/gen_antenna_gds.py "$work/gds"

status=0
# case expected-verdict expected-rule
while read -r case verdict rule; do
    report="$work/$case.rpt"
    if "$python" flow/check_antenna_gds.py "$work/gds/$case.gds" --top "$case" --threads 1 \
           --klayout "$klayout" --work "$work/$case" --report "$report" > "$work/$case.out" 2>&1; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" != "$verdict" ]; then
        echo "antenna test $case: expected $verdict, got $got"; tail -n 5 "$work/$case.out"; status=1
        continue
    fi
    if [ "$rule" != "-" ] && ! grep -Eq "^$rule +1\$" "$report"; then
        echo "antenna test $case: expected one $rule marker"; cat "$report"; status=1
        continue
    fi
    markers=$(sed -n 's/^.* rules, \([0-9]*\) markers$/\1/p' "$report")
    echo "antenna test $case: $got as expected ($markers markers)"
done <<'CASES'
m1_no_diode fail Ant.b_Metal1
m1_diode pass -
m2_diode fail Ant.b_Metal1
CASES
exit $status
