#!/bin/bash
# Self-test of the checks on bad inputs (see selftest.tcl); needs a finished run_eco.sh folder.
#   selftest.sh START.odb RUN_DIR OUT_DIR [CPUS]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
start=$1; run=$2; out=$3; cpus=${4:-0-3}
mkdir -p "$out"
status=0
ECO_DB="$start" ECO_OUT="$out" taskset -c "$cpus" openroad -threads 4 -no_init -exit "$here/selftest.tcl" \
  > "$out/selftest.log" 2>&1 || status=1
grep -E "round trip|connectivity of|bad.odb|selftest failures|Error" "$out/selftest.log"
# compare_def.py must fail when a net outside the edit list differs: change one coordinate
python3 - "$run/apply/eco.def" "$run/apply/edited_nets.txt" "$out/altered.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
edited = {l.strip() for l in open(sys.argv[2]) if l.strip()}
start = text.index("\nNETS ")
for match in re.finditer(r"\n\s*- (\S+) [^;]*?\( (\d+) (\d+) \)", text[start:]):
    if match.group(1) not in edited and "ROUTED" in text[start + match.start():start + match.end()]:
        pos = start + match.start(3)
        value = match.group(3)
        text = text[:pos] + str(int(value) + 1) + text[pos + len(value):]
        print("altered.def: net", match.group(1), "y", value, "->", int(value) + 1)
        break
open(sys.argv[3], "w").write(text)
PY
if python3 "$here/compare_def.py" "$run/apply/eco.def" "$out/altered.def" "$run/apply/edited_nets.txt" > "$out/compare_def_bad.txt"; then
  echo "compare_def.py passed an altered net: BAD"; status=1
else
  echo "compare_def.py on an altered net: failed as it should ($(grep -c '^FAIL' "$out/compare_def_bad.txt") FAIL lines)"
fi
# compare_drc.py must fail on bad.odb, over the region of the altered net
box=$(python3 - "$out/selftest.log" <<'PY'
import re, sys
for line in open(sys.argv[1]):
    m = re.search(r"gets \{seg M2 (\d+) (\d+) \S* (\d+) (\d+)", line)
    if m:
        x1, y1, x2, y2 = (int(v) for v in m.groups())
        print(f"{min(x1,x2)/1000 - 3:.3f} {min(y1,y2)/1000 - 3:.3f} {max(x1,x2)/1000 + 3:.3f} {max(y1,y2)/1000 + 3:.3f}")
PY
)
echo "bad region: $box (um, for a database unit of 1/1000 um)"
for db in start bad; do
  file=$start; [ $db = bad ] && file=$out/bad.odb
  ECO_DB="$file" ECO_REPORT="$out/drc_$db.rpt" ECO_BOX="$box" taskset -c "$cpus" openroad -threads 4 -no_init -exit \
    "$here/eco_check.tcl" > "$out/check_$db.log" 2>&1 || status=1
  grep violations "$out/check_$db.log"
done
if python3 "$here/compare_drc.py" "$out/drc_start.rpt" "$out/drc_bad.rpt" > "$out/compare_drc_bad.txt"; then
  echo "compare_drc.py passed bad.odb: BAD"; status=1
else
  echo "compare_drc.py on bad.odb: failed as it should"; head -3 "$out/compare_drc_bad.txt"
fi
exit $status
