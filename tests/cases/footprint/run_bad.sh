#!/bin/sh
# run_bad.sh LEF PINS REFERENCE WORKDIR: a copy with one pin moved and a pin order file with two rows swapped must each fail the footprint check
lef=$1
pins=$2
reference=$3
workdir=$4
here=$(cd "$(dirname "$0")" && pwd)
footprint="python3 $here/../../../scripts/footprint.py"
mkdir -p "$workdir" || exit 1
status=0

# first signal pin of the pin order file
pin=$(awk -F, '!/^#/ && header && $3 != "area" { print $1; exit } !/^#/ { header = 1 }' "$pins")
if [ -z "$pin" ]; then
  echo "moved pin: $pins has no signal pin"
  exit 1
fi

# its first RECT 0.48 um to the right
awk -v pin="$pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && $1 == "RECT" && !done { $2 = sprintf("%.3f", $2 + 0.48); $4 = sprintf("%.3f", $4 + 0.48); done = 1 }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }
' "$lef" > "$workdir/moved.lef"
changed=$(diff "$lef" "$workdir/moved.lef" | grep -c '^>')
if [ "$changed" != 1 ]; then
  echo "moved pin: the copy has $changed changed lines, not the one RECT of $pin"
  status=1
elif $footprint check "$workdir/moved.lef" "$pins" "$reference" > "$workdir/moved.log" 2>&1; then
  echo "moved pin: the check passed the copy with $pin moved"
  status=1
elif grep -q '^footprint: FAIL' "$workdir/moved.log" && grep -qF "footprint: pin $pin:" "$workdir/moved.log"; then
  echo "moved pin: fails on $pin as it should"
else
  echo "moved pin: the check failed, but not on $pin"
  status=1
fi

# first two rows of the pin order file swapped
awk '
  /^#/ { print; next }
  !header { header = 1; print; next }
  rows == 0 { first = $0; rows = 1; next }
  rows == 1 { print; print first; rows = 2; next }
  { print }
' "$pins" > "$workdir/swapped_pins.csv"
if cmp -s "$pins" "$workdir/swapped_pins.csv"; then
  echo "swapped rows: the copy equals $pins"
  status=1
elif $footprint check "$lef" "$workdir/swapped_pins.csv" "$reference" > "$workdir/swapped.log" 2>&1; then
  echo "swapped rows: the check passed the pin order file with two rows swapped"
  status=1
elif grep -q '^footprint: FAIL' "$workdir/swapped.log" && grep -q '^footprint: pin order row' "$workdir/swapped.log"; then
  echo "swapped rows: fails on the pin order as it should"
else
  echo "swapped rows: the check failed, but not on the pin order"
  status=1
fi
exit $status
