#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=$2
stages=$3
scan=${4:-}
top=naics
platform=$FLOW_HOME/platforms/asap7

# the checker refuses links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=("$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x256; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

# reference from the RTL; scan outputs come off both sides
mapfile -t sources < <(python3 scripts/design_list.py files)
remove=()
if [[ $scan == scan ]]; then
  remove=(--remove-port scan_out)
fi
gatesyn ref --top "$top" "${lib_words[@]}" --names slang --threads 4 "${remove[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

# netlist without fill, taps and, for a scan netlist, the scan outputs
python3 - "$netlist" "$work/in/net.v" "$scan" <<'EOF'
import re
import sys

source, target, scan = sys.argv[1:4]
text = open(source).read()
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
if scan == "scan":
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
    text = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
open(target, "w").write(text)
EOF

cp -r "$stages" "$work/in/stages"

# job
liberty=$(printf "'%s', " "${libs[@]}")
constants="{}"
if [[ $scan == scan ]]; then
  constants="{scan_en: 0}"
fi
dont_care=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  dont_care=dont_care
fi
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@GOLDEN_X@|$dont_care|" \
    tools/eqcheck.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
