#!/usr/bin/env bash
# ==========================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ==========================================================================

set -eu -o pipefail

netlist=$1
folder=$2
tools=$(cd "$(dirname "$0")" && pwd -P)

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$folder"
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)

# --------------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------------

libraries=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  libraries+=(--lib "$lib")
done
removed=()
for port in $SCAN_OUTPUTS; do
  removed+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" "${libraries[@]}" "${removed[@]}" -I rtl \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $SYNTH_FILES

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# A copy of the netlist without the scan outputs: each leaves the port list
# and becomes a plain wire.
python3 - "$netlist" "$work/in/net.v" $SCAN_OUTPUTS <<'PYTHON'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    text, listed = re.subn(r",\s*\b%s\b(?=\s*[,)])" % port, "", text, count=1)
    text, declared = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", text,
                             count=1, flags=re.M)
    if listed != 1 or declared != 1:
        sys.exit("equiv.sh: port %s not found in %s" % (port, source))
open(target, "w").write(text)
PYTHON

cp -r "$RESULTS_DIR/synth_stages" "$work/in/stages"

# --------------------------------------------------------------------------
# Job
# --------------------------------------------------------------------------

quote() {
  local out=() word
  for word in "$@"; do
    out+=("'$word'")
  done
  local IFS=,
  echo "${out[*]}" | sed 's/,/, /g'
}
constants=$(for port in $SCAN_ENABLE; do echo -n "$port: 0, "; done | sed 's/, $//')
sed -e "s|@DESIGN@|$DESIGN|g" \
    -e "s|@LIBERTY@|$(quote $SYNTH_LIBS $MACRO_LIBS)|" \
    -e "s|@CLOCKS@|$(quote $CLOCK_PORTS)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET:-240}|" \
    -e "s|@THREADS@|$THREADS|" \
    "$tools/equiv_job.yaml" > "$work/job.yaml"

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

# Only exit 0 is a proof; 2 (no answer) fails like 1.
cd "$work"
eqcheck --config job.yaml
