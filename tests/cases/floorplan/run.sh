#!/bin/sh
# run.sh FLOW_DIR: each broken copy of the placed design must fail the floorplan check on the item it breaks
flow=$(cd "$1" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
status=0
for case in orientation:orientation south_pin:pins halo:halo broken_chain:chains long_chain:chains write_back_east:b0_room far_diode:diodes gate_sce_low:clock_gates; do
  mutation=${case%%:*}
  item=${case##*:}
  MUTATION=$mutation PLACED_DEF=$flow/placed.def BAD_DEF=$flow/bad_$mutation.def \
    openroad -no_init -exit "$here/mutate.tcl" > "$flow/bad_$mutation.log" 2>&1 || { echo "$mutation: the copy was not made"; status=1; continue; }
  if PLACED_DEF=$flow/bad_$mutation.def openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$flow/bad_$mutation.check" 2>&1; then
    echo "$mutation: the check passed a broken design"
    status=1
  elif grep -q "^$item *FAIL" "$flow/bad_$mutation.check"; then
    echo "$mutation: fails $item as it should"
  else
    echo "$mutation: the check failed, but not on $item"
    status=1
  fi
done
exit $status
