#!/usr/bin/env bash
# ==============================================================================
# eqcheck.sh               Netlist against RTL with eqcheck
# ==============================================================================
# eqcheck.sh NETLIST STAGES WORK_FOLDER RTL_FILES..

set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
sources=()
for source in "$@"; do sources+=("$(realpath "$source")"); done
template=$(realpath "$(dirname "$0")/eqcheck.yaml.in")

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libraries+=("$(ls "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)")
    done
    libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$nldm/fakeram7_128x64.lib" "$nldm/fakeram7_64x256.lib")

# eqcheck refuses links and inputs in its own folder, so the job runs in the
# real folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Stitched scan outputs exist only in the netlist: drop them from both sides.
remove=()
if grep -q "SDFH" "$netlist"; then
    remove=(--remove-port scan_out)
    perl -0pe 's/(module xbar_slice\s*\([^;]*?)(?:,\s*scan_out\b|\bscan_out\s*,)/$1/s;
               s/^(\s*)output(\s*\[\d+:0\]\s*)scan_out;/$1wire$2scan_out;/m' \
        "$netlist" > "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi

lib_args=()
for library in "${libraries[@]}"; do lib_args+=(--lib "$library"); done
gatesyn ref --top xbar_slice "${lib_args[@]}" "${remove[@]}" --threads 8 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"

list=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBERTY@|[${list%, }]|" "$template" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
