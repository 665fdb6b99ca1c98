#!/usr/bin/env bash
# RTL equivalence with a released base
set -uo pipefail

GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
PYTHON=${PYTHON:-python3}
base=${RTL_EQUIV_BASE:?RTL_EQUIV_BASE must name a commit}
new_dir=${RTL_EQUIV_NEW_DIR:-.}
levels=${RTL_EQUIV_LEVELS:-upr_slice upr_top}
threads=${RTL_EQUIV_THREADS:-4}
budget=${RTL_EQUIV_BUDGET_S:-600}
root=$(pwd)
tech=$root/build/tech

fail() {
  echo "rtl-equiv: ERROR: $*"
  exit 2
}

# Resolve the build link, which the checker refuses in a path
mkdir -p "${RTL_EQUIV_OUT:-build/rtl_equiv}" || fail "cannot make the output folder"
out=$(realpath "${RTL_EQUIV_OUT:-build/rtl_equiv}")
[ -s "$tech/libs_ss.txt" ] || fail "$tech/libs_ss.txt is missing (make tech)"
[ -d "$new_dir/rtl" ] && [ -d "$new_dir/designs" ] || fail "$new_dir holds no rtl/ and designs/"

# Take the base RTL from git
commit=$(git rev-parse --verify --quiet "$base^{commit}") || fail "$base is not a commit of this repository"
echo "rtl-equiv: base $base ($commit), new RTL from $new_dir"
rm -rf "$out/base" "$out/new"
mkdir -p "$out/base" "$out/new/build"
git archive "$commit" rtl designs | tar -xf - -C "$out/base" || fail "git archive of $base failed"

# Copy the new RTL beside a link to the kit set-up, as synthesis reads both by relative path
cp -r "$new_dir/rtl" "$new_dir/designs" "$out/new/"
ln -s "$tech" "$out/new/build/tech"

lib_options=$(sed 's/^/--lib /' "$tech/libs_ss.txt")
lib_list=$(sed "s/.*/'&'/" "$tech/libs_ss.txt" | paste -sd, - | sed 's/,/, /g')

design_files() {
  "$PYTHON" -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1/designs/$2.json"
}

design_clocks() {
  "$PYTHON" -c "import json, sys; print(', '.join(\"'%s'\" % c['port'] for c in json.load(open(sys.argv[1]))['clocks']))" "$1/designs/$2.json"
}

# Write a word-level reference of one tree's RTL
write_reference() {
  local tree=$1 level=$2 target=$3
  local boxes=()
  [ "$level" = upr_top ] && boxes=(--blackbox upr_slice)
  mkdir -p "$(dirname "$target")"
  (cd "$tree" && "$GATESYN" ref --top "$level" "${boxes[@]}" $lib_options \
      --findings "$target.findings" -o "$target" $(design_files . "$level")) > "$target.log" 2>&1
}

# Run one job: a reference against the new netlist, in a folder of its own
run_job() {
  local level=$1 folder=$2 reference=$3 clocks=$4 control=$5
  local dir=$out/$level/$folder
  rm -rf "$dir"
  mkdir -p "$dir/in"
  cp "$reference" "$dir/in/reference.v"
  cp "$reference.boxes" "$dir/in/reference.v.boxes"
  cp "$out/$level/synth/$level.v" "$dir/in/"
  cp -r "$out/$level/synth/stages" "$dir/in/stages"
  sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" \
      -e "s|@CONTROL_RULE@|$control|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
      "$root/tools/eqcheck_job.yaml" > "$dir/job.yaml"

  local start=$SECONDS status
  (cd "$dir" && timeout $((budget + 60)) "$EQCHECK" --config job.yaml > run.log 2>&1)
  status=$?
  echo "rtl-equiv: $level: exit $status after $((SECONDS - start)) s (log $dir/run.log)"
  summarize "$dir" "$level"
  [ $status -eq 0 ] && grep -q '"verdict": *"EQUIVALENT"' "$dir/report.json" 2>/dev/null
}

# Print the verdict, the points and the registers on each side, and any difference
summarize() {
  local dir=$1 level=$2
  if [ ! -s "$dir/report.json" ]; then
    tail -5 "$dir/run.log" | sed 's/^/  /'
    return
  fi
  "$PYTHON" - "$dir/report.json" "$dir/in/$level.v" <<'EOF'
import json
import re
import sys

report = json.load(open(sys.argv[1]))
netlist = open(sys.argv[2]).read()
print(f"  verdict: {report['verdict']}, {report['claim'] or report['why']}")
counted = report.get("counted", {})
if counted:
    spare = len(re.findall(r"^\s*DFF\w+\s+\\g_spare\S*\.flop_\d+\s", netlist, re.M))
    golden, candidate = counted["stores"]
    print(f"  compared: {counted['outputs_compared']} outputs, {counted['box_pins_compared']} box pins")
    print(f"  registers: {golden} in the reference, {candidate} in the netlist, "
          f"of which {spare} are spare flip-flops")
for design in report.get("designs", []):
    points = design["compare_points"]
    loose = {key: points[key] for key in ("one_sided", "open", "broken") if points.get(key)}
    if loose:
        print(f"  {design['role']} points left out: {loose}")
for difference in report.get("comparison", {}).get("differences", [])[:8]:
    print(f"  difference at {difference['golden']} (netlist {difference['candidate']}), "
          f"frame {difference['frames']}")
EOF
}

status=0
for level in $levels; do
  level_start=$SECONDS
  echo "rtl-equiv: $level"
  mkdir -p "$out/$level"

  # Reference of the base RTL
  echo "rtl-equiv: $level: reference of $base"
  if ! write_reference "$out/base" "$level" "$out/$level/base_ref/reference.v"; then
    tail -10 "$out/$level/base_ref/reference.v.log"
    echo "rtl-equiv: FAIL $level (no reference of the base RTL)"
    status=1
    continue
  fi

  # Reference of the new RTL
  echo "rtl-equiv: $level: reference of the new RTL"
  if ! write_reference "$out/new" "$level" "$out/$level/new_ref/reference.v"; then
    tail -10 "$out/$level/new_ref/reference.v.log"
    echo "rtl-equiv: FAIL $level (no reference of the new RTL)"
    status=1
    continue
  fi

  # Synthesize the new RTL as the release flow does, spare cells kept
  case $level in
    upr_slice) sdc=${RTL_EQUIV_SLICE_SDC:-constraints/upr_slice_1100_func.sdc} ;;
    upr_top) sdc=${RTL_EQUIV_TOP_SDC:-constraints/upr_top_1100_func.sdc} ;;
    *) fail "no constraints known for $level" ;;
  esac
  echo "rtl-equiv: $level: synthesis of the new RTL ($threads threads)"
  rm -rf "$out/$level/synth"
  if ! (cd "$out/new" && "$GATESYN" "$root/tools/synth.tcl" "$level" "$out/$level/synth" "$threads" "$root/$sdc") \
      > "$out/$level/synth.log" 2>&1; then
    tail -10 "$out/$level/synth.log"
    echo "rtl-equiv: FAIL $level (synthesis of the new RTL failed, log $out/$level/synth.log)"
    status=1
    continue
  fi

  # Prove the netlist against the new RTL, then against the base RTL
  clocks=$(design_clocks "$out/new" "$level")
  control=on
  [[ $clocks == *,* ]] && control=off
  result=PASS
  echo "rtl-equiv: $level: netlist against the new RTL"
  run_job "$level" new "$out/$level/new_ref/reference.v" "$clocks" "$control" || result=FAIL
  echo "rtl-equiv: $level: netlist against $base"
  run_job "$level" base "$out/$level/base_ref/reference.v" "$clocks" "$control" || result=FAIL

  echo "rtl-equiv: $result $level against $base ($((SECONDS - level_start)) s)"
  [ $result = PASS ] || status=1
done

if [ $status -eq 0 ]; then
  echo "rtl-equiv: every level passed"
else
  echo "rtl-equiv: FAIL, see the lines above"
fi
exit $status
