#!/usr/bin/env bash
# usage: tools/equiv.sh --top T --netlist N --out DIR --clock C [--clock C] [--blackbox M]
#          [--lib L]... [--label L] [--budget S] [--threads N] -- RTL...
set -u

top= netlist= out= label=final budget=3600 threads=3
clocks=() boxes=() libs=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --label) label=$2; shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --lib) libs+=("$2"); shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "equivalence: unknown option $1"; exit 2 ;;
  esac
done
sources=("$@")

fail() {
  echo "equivalence $top $label: FAIL, $1"
  exit 1
}

[ -n "$top" ] && [ -n "$netlist" ] && [ -n "$out" ] && [ ${#clocks[@]} -gt 0 ] && [ ${#sources[@]} -gt 0 ] \
  || fail "--top, --netlist, --out, --clock and the RTL are all needed"
for tool in gatesyn eqcheck; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "${libs[@]}" "${sources[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
template=$(dirname "$0")/eqcheck_job.yaml
[ -f "$template" ] || fail "$template is missing"

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p "$out" || fail "cannot make $out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# reference without the scan outputs, which only the netlist drives
lib_args=() lib_paths=()
for lib in "${libs[@]}"; do
  lib_paths+=("$(realpath "$lib")")
  lib_args+=(--lib "$(realpath "$lib")")
done
box_args=()
for box in "${boxes[@]}"; do box_args+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || fail "the reference was not written, see $out/ref.log"

# netlist copy with scan_out made an internal wire
sed -e '/^module /,/;/{s/^\( *\)scan_out *,/\1/;s/\([(,]\) *scan_out *,/\1/;s/, *scan_out *)/)/}' \
    -e 's/^\( *\)output\( *\[[0-9]*:[0-9]*\]\)\{0,1\} *scan_out *;/\1wire\2 scan_out;/' \
    "$netlist" > "$work/in/net.v"
grep -q '^ *output.* scan_out *;' "$work/in/net.v" && fail "scan_out is still a port of the netlist copy"

# an x in the reference may take any value; the pass line then says so
golden_x=free
grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" && golden_x=dont_care

# with two clocks the pulse rule is off; crossings are checked by sign-off
control_rule=on
[ ${#clocks[@]} -gt 1 ] && control_rule=off

quote() { local out= item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(quote "${lib_paths[@]}")|" \
    -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
    "$template" > "$work/job.yaml"

start=$SECONDS
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$((SECONDS - start))
case $status in
  0) echo "equivalence $top $label: PASS in $seconds s, golden_x $golden_x, control_rule $control_rule"; exit 0 ;;
  1) reason="not equivalent" ;;
  2) reason="no answer" ;;
  3) reason="the netlist was refused" ;;
  4) reason="the job, a library or the reference was refused" ;;
  124) reason="timed out" ;;
  *) reason="the checker could not run" ;;
esac
tail -15 "$work/run.log"
fail "$reason (exit $status after $seconds s), see $out/run.log"
