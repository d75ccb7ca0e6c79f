#!/usr/bin/env bash
# Equivalence of a netlist of mopti_htbc against the RTL: tools/equiv.sh NETLIST [STAGES_DIR]
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: tools/equiv.sh NETLIST [STAGES_DIR]" >&2
    exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -e "$1")
stages=${2:-}
NUM_CODERS=${NUM_CODERS:-4}
EQUIV_THREADS=${EQUIV_THREADS:-4}
EQUIV_WALL=${EQUIV_WALL:-3600}
EQUIV_RSS=${EQUIV_RSS:-32}
name=$(basename "$netlist" .v)

: "${FLOW_HOME:?}" "${PDK_ROOT:?}"
for tool in gatesyn eqcheck python3 envsubst timeout; do
    command -v $tool > /dev/null || { echo "equiv: $tool not found" >&2; exit 1; }
done
[ -s "$netlist" ] || { echo "equiv: $netlist is empty" >&2; exit 1; }

# eqcheck refuses paths through symbolic links, and build/ is one
work=${EQUIV_DIR:-$root/build/equiv/$name}
mkdir -p "$work"
work=$(realpath -e "$work")
rm -rf "$work/in" "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log "$work"/eqcheck.out "$work"/eqcheck.work.*
mkdir -p "$work/in"
cd "$root"

# libraries
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=($platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
      $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib)
for lib in "${libs[@]}"; do
    [ -s "$lib" ] || { echo "equiv: $lib missing" >&2; exit 1; }
done

# Synthesis maps to plain flops only, so scan flops mean a netlist from the
# layout with its chains stitched. Such a netlist is compared in functional
# mode, without the scan outputs, which the RTL ties low.
scan=0
grep -q -m1 -E '^\s*sg13g2_sdf' "$netlist" && scan=1

# reference
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ref_options=(--threads "$EQUIV_THREADS")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
[ $scan = 1 ] && ref_options+=(--remove-port scan_out)
gatesyn ref --top "$top" -G NUM_CODERS=$NUM_CODERS "${ref_options[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log" >&2
    echo "equiv: the reference could not be written" >&2
    exit 1
}
if grep -q '^stop' "$work/in/ref.findings"; then
    grep '^stop' "$work/in/ref.findings" >&2
    exit 1
fi

# netlist
if [ $scan = 1 ]; then
    python3 - "$netlist" "$work/in/netlist.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()

header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [port.strip() for port in match.group(2).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equiv: {top} has no port scan_out")
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:match.start(2)] + kept + text[match.end(2):]

# The port becomes a wire, so the assigns and pins on it stay legal.
text, count = re.subn(r"^(\s*)output(\s+\[\s*15\s*:\s*0\s*\]\s*scan_out\s*;)", r"\1wire\2",
                      text, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv: no declaration output [15:0] scan_out")
open(target, "w").write(text)
EOF
else
    cp "$netlist" "$work/in/netlist.v"
fi

# Synthesis keeps the RTL's register names, so the search pairs registers
# without hints and takes half the time and memory that the stages cost it.
# Give the stages when a netlist no longer keeps them, for example after
# retiming. They only guide the search and cannot make a wrong netlist pass.
hints=""
if [ -n "$stages" ]; then
    [ -f "$stages/ladder.txt" ] || { echo "equiv: no stages in $stages" >&2; exit 1; }
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

# job
export TOP=$top THREADS=$EQUIV_THREADS WALL=$EQUIV_WALL RSS=$EQUIV_RSS HINTS=$hints
export LIBERTY=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')
export CONSTANTS=""
[ $scan = 1 ] && CONSTANTS="constants: {scan_en: 0}"
envsubst '$TOP $LIBERTY $CONSTANTS $HINTS $THREADS $WALL $RSS' < tools/equiv.yaml > "$work/job.yaml"

# check
echo "equiv: $netlist (scan $scan) in $work"
cd "$work"
status=0
timeout $((EQUIV_WALL + 900)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.log 2>/dev/null | tail -1 || true
[ $status = 0 ] || tail -20 eqcheck.out >&2

# Exit 0 alone is trusted only with a report that says the same.
verdict=0
python3 - <<'EOF' || verdict=$?
import json
import sys

try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    sys.exit(f"equiv: no report ({error})")
resources = report.get("resources", {})
points = report.get("comparison", {}).get("compare_points_compared") or 0
print(f"equiv: {report.get('verdict')}, {points} compare points, "
      f"wall {resources.get('wall_s', 0):.0f} s, cpu {resources.get('cpu_s', 0):.0f} s, "
      f"peak {resources.get('peak_rss_mb', 0) / 1024:.1f} GB")
if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or points == 0:
    sys.exit(1)
EOF

case $status in
    0) ;;
    124) echo "equiv: FAIL, eqcheck stopped after $((EQUIV_WALL + 900)) s" >&2; exit 1 ;;
    *) echo "equiv: FAIL, eqcheck exit $status" >&2; exit $status ;;
esac
if [ $verdict != 0 ]; then
    echo "equiv: FAIL, the report does not show a pass" >&2
    exit 1
fi
echo "equiv: PASS"
