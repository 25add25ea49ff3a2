#!/usr/bin/env bash
# cell and flip-flop counts of act_tracker for each event queue depth, from a generic yosys mapping
set -euo pipefail
out=$(mkdir -p "${1:-build/queue_depth}" && cd "${1:-build/queue_depth}" && pwd)
root=$(pwd)
mkdir -p "$out/lib"
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_LVT_SS_nldm_*.lib*; do
  base=$(basename "$lib" .gz)
  [ -f "$out/lib/$base" ] || { case $lib in *.gz) zcat "$lib" ;; *) cat "$lib" ;; esac > "$out/lib/$base"; }
done
liberty_args=$(for lib in "$out"/lib/*.lib; do printf -- '-liberty %s ' "$lib"; done)
macro_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/act_tracker.json"))["files"]))')

for depth in 8 16 24 32; do
  (
    mkdir -p "$out/d$depth"
    cd "$out/d$depth"
    for file in $files; do
      mkdir -p "$(dirname "$file")"
      cp "$root/$file" "$file"
    done
    sed -i "s/EVENT_QUEUE_DEPTH = [0-9]*;/EVENT_QUEUE_DEPTH = $depth;/" rtl/act_pkg.sv
    TMPDIR=/tmp yosys -q -l yosys.log -p "read_liberty -lib $macro_lib; read_slang $files --top act_tracker; \
      synth -top act_tracker -flatten; dfflibmap $liberty_args; abc -D 1176 $liberty_args; opt_clean; tee -o stat.txt stat" > /dev/null
  ) &
done
wait

printf 'depth cells flip_flops\n'
for depth in 8 16 24 32; do
  cells=$(awk '/cells$/ && $1 ~ /^[0-9]+$/ {n=$1} /Number of cells/ {n=$NF} END {print n}' "$out/d$depth/stat.txt")
  flops=$(awk '$2 ~ /^(DFF|SDF)/ {s+=$1} END {print s+0}' "$out/d$depth/stat.txt")
  printf '%s %s %s\n' "$depth" "$cells" "$flops"
done
