#!/bin/bash
# Metal-only connection edits on a routed database, from the edit list to the checked result
#
#   run_eco.sh START.odb EDITS.txt "BOTTOM TOP" OUT_DIR [CPUS]
#
# 1. eco_branch.tcl: route the new branches in a scratch session (nothing is written back)
# 2. eco_apply.tcl: trim, reconnect and append the branches with odb only; write eco.odb, eco.def
# 3. compare_def.py: every net outside the edit list has the same DEF entry before and after
# 4. eco_check.tcl and compare_drc.py: check_drc over the region of the edits, before and after;
#    a violation that was not there before fails
# CPUS (default 0-3) pins the sessions with taskset; each session uses 4 threads.
# Every step's failure stops the script with a non-zero status.
set -euo pipefail
start=$1
edits=$2
layers=$3
out=$4
cpus=${5:-0-3}
mkdir -p "$out"
# the sessions read their scripts while they run: they run from a copy taken now
rm -rf "$out/scripts"
cp -r "$(cd "$(dirname "$0")" && pwd)" "$out/scripts"
here=$(cd "$out/scripts" && pwd)
cp "$edits" "$out/edits.txt"
edits=$out/edits.txt
run() {
  local name=$1
  shift
  local t0=$(date +%s.%N)
  if ! env "$@" taskset -c "$cpus" openroad -threads 4 -no_init -exit "$script" > "$out/$name.log" 2>&1; then
    echo "$name failed; see $out/$name.log"
    tail -5 "$out/$name.log"
    exit 1
  fi
  echo "$name: $(echo "$(date +%s.%N) - $t0" | bc) s"
}
script=$here/eco_branch.tcl run branch ECO_DB="$start" ECO_EDITS="$edits" ECO_LAYERS="$layers" \
  ECO_OUT="$out/branch"
cat "$out/branch/branch_checks.txt"
script=$here/eco_apply.tcl run apply ECO_DB="$start" ECO_EDITS="$edits" \
  ECO_BRANCHES="$out/branch/branches.tcl" ECO_LAYERS="$layers" ECO_OUT="$out/apply"
cat "$out/apply/eco_checks.txt"
python3 "$here/compare_def.py" "$out/apply/start.def" "$out/apply/eco.def" \
  "$out/apply/edited_nets.txt" | tee "$out/compare_def.txt"
# region of the edits: the edited nets' wires, grown by 5 um
box=$(python3 "$here/edit_region.py" "$out/apply/edited_nets.txt" 5 "$out/apply/start.def" "$out/apply/eco.def")
echo "check region (um): $box"
for db in start eco; do
  file=$start
  [ "$db" = eco ] && file=$out/apply/eco.odb
  script=$here/eco_check.tcl run "check_$db" ECO_DB="$file" ECO_REPORT="$out/drc_$db.rpt" ECO_BOX="$box"
  grep violations "$out/check_$db.log"
done
python3 "$here/compare_drc.py" "$out/drc_start.rpt" "$out/drc_eco.rpt" | tee "$out/compare_drc.txt"
sha1sum "$out/apply/eco.odb" | tee "$out/eco.sha1"
