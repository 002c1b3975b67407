#!/bin/bash
# usage: tests/analysis/markers/test_classify.sh [REPORT]
set -u
here=$(cd "$(dirname "$0")" && pwd)
report=${1:-$here/../../../build/flow/1/reports/6_final_drc.rpt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    "$@" > "$work/out" 2>&1
    local status=$? ok=0
    if [ "$expect" = pass ]; then
        [ $status -eq 0 ] && ok=1
    else
        [ $status -ne 0 ] && ok=1
    fi
    if [ $ok -eq 1 ] && grep -q -- "$pattern" "$work/out"; then
        echo "pass: $name"
        passed=$((passed + 1))
    else
        echo "FAIL: $name (exit $status)"
        sed 's/^/    /' "$work/out"
        failed=$((failed + 1))
    fi
}

# SAMPLE REPORT
cat > "$work/sample.rpt" <<'EOF'
violation type: Metal Spacing
	srcs: net:u_lane._100_ net:u_lane._101_
	bbox = (3.9600, 10.0000) - (3.9780, 10.0180) on Layer M2
violation type: Lef58EolKeepOut
	srcs: net:net1742
	bbox = (2.0750, 3.9600) - (2.0830, 3.9600) on Layer M2
violation type: Short
	srcs: net:VSS net:u_lane._100_
	comment: power rail
	bbox = (7.9800, 1.0800) - (7.9980, 1.0980) on Layer M1
violation type: Metal Spacing
	srcs: inst:FILLER_33_50 net:u_lane._102_
	bbox = (1.0000, 1.0000) - (1.0180, 1.0180) on Layer M1
violation type: Metal Spacing
	srcs: iterm:TAP_TAPCELL_ROW_1_2/VDD net:u_lane._103_
	bbox = (1.0000, 2.0000) - (1.0180, 2.0180) on Layer M1
violation type: Short
	srcs: iterm:gen_bank\[0\].u_bank.u_macro/clk net:u_lane._104_
	bbox = (16.0380, 9.1920) - (16.0560, 9.2100) on Layer M4
violation type: Metal Spacing
	srcs: inst:u_lane._3550_ inst:FILLER_0_2
	bbox = (5.0000, 5.0000) - (5.0180, 5.0180) on Layer M1
  violation type: Min Width
    srcs: net:net1059
    bbox = ( 17.712, 63.85 ) - ( 17.73, 63.859 ) on Layer M3
EOF

check "sample report read" pass "8 markers" python3 "$here/classify.py" "$work/sample.rpt"
check "wire against wire" pass "Metal Spacing *M2 *wire against wire" python3 "$here/classify.py" "$work/sample.rpt"
check "power grid" pass "Short *M1 *power grid against wire" python3 "$here/classify.py" "$work/sample.rpt"
check "fill cell obstruction" pass "fill or decap cell obstruction against wire" python3 "$here/classify.py" "$work/sample.rpt"
check "tap cell pin" pass "tap cell pin against wire" python3 "$here/classify.py" "$work/sample.rpt"
check "macro pin" pass "macro pin against wire" python3 "$here/classify.py" "$work/sample.rpt"
check "two cells" pass "cells' own shapes" python3 "$here/classify.py" "$work/sample.rpt"
check "tile edges" pass "4 within 0.06 um" python3 "$here/classify.py" "$work/sample.rpt" --gcell 0.57

# BAD INPUTS
sed '9s/.*/	bbox = (7.9800, 1.0800) - (7.99/' "$work/sample.rpt" > "$work/garbled.rpt"
check "garbled bbox line" fail "line 9: cannot read" python3 "$here/classify.py" "$work/garbled.rpt"
sed '2s/.*/	srcs:/' "$work/sample.rpt" > "$work/no_source.rpt"
check "marker without a source" fail "no cause for sources (none)" python3 "$here/classify.py" "$work/no_source.rpt"
sed '2s/.*/	srcs: net:a net:b net:c/' "$work/sample.rpt" > "$work/three.rpt"
check "marker with three nets" fail "no cause for sources net:a net:b net:c" python3 "$here/classify.py" "$work/three.rpt"
sed '2s/.*/	srcs: pad:p1 net:b/' "$work/sample.rpt" > "$work/unknown.rpt"
check "unknown source" fail "unknown source 'pad:p1'" python3 "$here/classify.py" "$work/unknown.rpt"
head -n 2 "$work/sample.rpt" > "$work/cut.rpt"
check "report cut short" fail "has no bbox" python3 "$here/classify.py" "$work/cut.rpt"

# A BUILD'S OWN REPORT
# The finish stage's report is read whole, then a copy with one bbox line garbled must stop the script.
if [ -s "$report" ]; then
    check "build report read" pass "markers" python3 "$here/classify.py" "$report"
    sed '501s/on Layer/in Layer/' "$report" > "$work/garbled_build.rpt"
    check "build report with line 501 garbled" fail "line 501: cannot read" python3 "$here/classify.py" "$work/garbled_build.rpt"
else
    echo "not run: no report at $report"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
