#!/bin/bash
# One clip of make drc-extra-clips: the kit's runner with its extra rules,
# then a check that the runner finished.
#
#   bash flow/drc_clip.sh CLIP.gds OUT_DIR RUN_DRC_PY
#
# The runner exits 1 on any marker, those in the clip's margin included,
# which scripts/drc_markers.py then leaves to the neighbouring clip. So its
# exit status is not the verdict; a run counts as finished only when it has
# merged its result databases and logged its verdict.
set -uo pipefail
clip=$1
out=$2
runner=$3
name=$(basename "$clip" .gds)
log=$out/$name.log

python3 "$runner" --path="$clip" --topcell="$name" --run_dir="$out/$name" --mp=1 --density_thr=1 \
  --no_feol --no_beol --no_offgrid --no_angle --no_density >"$log" 2>&1
status=$?

merged=$out/$name/${name}_${name}_full.lyrdb
if [ ! -s "$merged" ]; then
  echo "FAIL $name: no merged result database (runner exit $status, log $log)"
  exit 1
fi
if ! grep -q -e "Violations were detected" -e "No DRC violations detected" "$log"; then
  echo "FAIL $name: the runner logged no verdict (exit $status, log $log)"
  exit 1
fi
echo "$name: finished, runner exit $status"
