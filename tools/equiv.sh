#!/usr/bin/env bash
# ==============================================================
# equiv.sh   Equivalence of one netlist against the RTL
# ==============================================================

set -euo pipefail

: "${SYNTH:=gatesyn}"
: "${EQUIV:=eqcheck}"
: "${EQ_REMOVE:=}"
: "${EQ_CONSTANTS:=}"
: "${EQ_BLACKBOXES:=}"
: "${EQ_BUDGET_S:=1800}"
: "${EQ_THREADS:=4}"

root=$(pwd)
tools=$(cd "$(dirname "$0")" && pwd)

# The checker refuses paths through links and inputs beside its job
mkdir -p "$EQ_DIR"
work=$(realpath "$EQ_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
lib_words=()
for lib in $EQ_LIBS; do
  lib_words+=(--lib "$lib")
done
remove_words=()
for port in $EQ_REMOVE; do
  remove_words+=(--remove-port "$port")
done
box_words=()
for module in $EQ_BLACKBOXES; do
  box_words+=(--blackbox "$module")
done
$SYNTH ref --top "$EQ_TOP" "${lib_words[@]}" "${remove_words[@]}" "${box_words[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_FILES \
  > "$work/ref.log" 2>&1

# Netlist, with the scan outputs turned into plain wires
python3 - "$EQ_NETLIST" "$work/in/net.v" $EQ_REMOVE <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    declared = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if not declared.search(text):
        sys.exit(f"equiv.sh: {source} has no output {port}")
    text = declared.sub(lambda match: f"{match[1]}wire{match[2]}{port};", text, count=1)
    header = re.compile(r"(module\s+\S+\s*\()(.*?)(\);)", re.S)
    names = header.search(text)
    kept = [name for name in re.split(r"\s*,\s*", names[2].strip()) if name != port]
    text = text[:names.start(2)] + ", ".join(kept) + text[names.end(2):]
open(target, "w").write(text)
PYTHON

cp -r "$EQ_HINTS" "$work/in/st"

# An x in the reference may take any value only where the findings name one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# Job
quoted() { local word out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "$out"; }
constants=""
for pair in $EQ_CONSTANTS; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
sed -e "s|@TOP@|$EQ_TOP|" \
    -e "s|@LIBS@|$(quoted $EQ_LIBS)|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(quoted $EQ_CLOCKS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@BUDGET@|$EQ_BUDGET_S|" \
    -e "s|@THREADS@|$EQ_THREADS|" \
    "$tools/equiv.job.in" > "$work/job.yaml"

# With several clocks the control rule is turned off, so glitches and
# crossings between them go unchecked here
if [ "$(echo $EQ_CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# Only exit 0 is a proof; 2 is no answer and fails too
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Verdict:' run.log || tail -5 run.log
cd "$root"
exit "$status"
