#!/bin/bash
# Top placement over several seeds
set -euo pipefail

# Read the output folder and the seeds
if [ $# -lt 2 ]; then
  echo "usage: tools/place_seeds.sh FOLDER SEED..." >&2
  exit 2
fi
out=$1
shift

# Place each seed from the current floorplan in a folder of its own
for seed in "$@"; do
  dir=$out/seed$seed
  mkdir -p "$dir"
  cp build/sataran_sme/floorplan.odb build/sataran_sme/scan_ports.txt "$dir"/
  sed "s/-random_seed 1\b/-random_seed $seed/g" flow/place.tcl > "$dir"/place.tcl
  if [ "$(grep -c -- "-random_seed $seed\b" "$dir"/place.tcl)" -ne 2 ]; then
    echo "place_seeds: flow/place.tcl no longer sets the seed in two places" >&2
    exit 1
  fi
  echo "place_seeds: seed $seed in $dir"
  BUILD_DIR=$dir LEVEL=sataran_sme SDC_FILE=constraints/sataran_sme.flow.sdc \
    laypnr -threads 4 -no_init -exit "$dir"/place.tcl > "$dir"/place.log 2>&1 \
    || { tail -n 20 "$dir"/place.log; exit 1; }

  # Report the families of each mode
  for mode in func24 func12 shift; do
    LEVEL=sataran_sme MODE=$mode LAYOUT_DEF=$dir/place.def \
      laypnr -threads 4 -no_init -exit flow/measure/place_families.tcl > "$dir"/families_$mode.log 2>&1 \
      || { tail -n 20 "$dir"/families_$mode.log; exit 1; }
    grep -h "^families: $mode worst" "$dir"/families_$mode.log | sed "s/^families: /place_seeds: seed $seed /"
  done
done
