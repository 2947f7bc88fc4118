#!/bin/sh
# Equivalence with the RTL

set -e
if [ $# -lt 5 ]; then
  echo "usage: tools/equiv.sh DESIGN NETLIST STAGES WORK SOURCES.." >&2
  exit 2
fi
design=$1
netlist=$2
stages=$3
shift 3
work=$1
shift
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Start a clean folder
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with in/ below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Write the reference without the scan outputs
echo "equiv: reference for $design"
gatesyn ref --top "$design" \
  --lib "$lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --lib "$lib_dir/fakeregfile_128x64.lib" \
  --remove-port scan_out \
  --findings "$work/out/ref.findings" \
  -o "$work/in/ref.v" "$@"

# Copy the netlist without the scan outputs, and the hints
echo "equiv: candidate $netlist"
python3 tools/remove_ports.py "$netlist" "$work/in/$design.v" --top "$design" --port scan_out
cp -r "$stages" "$work/in/stages"
sed "s#\$FLOW_HOME#$FLOW_HOME#g" "tools/$design.equiv.yaml" > "$work/job.yaml"

# Prove
echo "equiv: eqcheck in $work"
cd "$work"
eqcheck --config job.yaml
