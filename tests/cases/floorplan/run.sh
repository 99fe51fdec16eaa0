#!/bin/sh
# run.sh FLOW_DIR [routed]: each broken copy of the placed or routed design must fail the floorplan check on the item it breaks
flow=$(cd "$1" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
if [ "$2" = routed ]; then
  def=$flow/final.def
  prefix=bad_routed
  cases="spare_gated_leaf:spares broken_chain:chains"
  export ROUTED=1
else
  def=$flow/placed.def
  prefix=bad
  cases="orientation:orientation south_pin:pins halo:halo broken_chain:chains long_chain:chains write_back_east:b0_room far_diode:diodes gate_sce_low:clock_gates spare_gated_leaf:spares"
fi
export SPARES=$flow/spares.txt
status=0
for case in $cases; do
  mutation=${case%%:*}
  item=${case##*:}
  MUTATION=$mutation PLACED_DEF=$def BAD_DEF=$flow/${prefix}_$mutation.def \
    openroad -no_init -exit "$here/mutate.tcl" > "$flow/${prefix}_$mutation.log" 2>&1 || { echo "$mutation: the copy was not made"; status=1; continue; }
  if PLACED_DEF=$flow/${prefix}_$mutation.def openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$flow/${prefix}_$mutation.check" 2>&1; then
    echo "$mutation: the check passed a broken design"
    status=1
  elif grep -q "^$item *FAIL" "$flow/${prefix}_$mutation.check"; then
    echo "$mutation: fails $item as it should"
  else
    echo "$mutation: the check failed, but not on $item"
    status=1
  fi
done
exit $status
