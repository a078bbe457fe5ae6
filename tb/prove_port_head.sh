#!/bin/sh
# Proof that the port unit's extra head load (mutant 109 of the sign-off draw) changes nothing that is read
#
# usage: tb/prove_port_head.sh [work folder]   (default build/port_head_proof, from the project root)

cd "$(dirname "$0")/.." || exit 1
root=$(pwd)
mkdir -p "${1:-build/port_head_proof}" || exit 1
work=$(cd "${1:-build/port_head_proof}" && pwd)

# The mutated copy: 'count == 2'd2' stuck at 1 in head_load
sed -e 's/^module smem_port$/module smem_port_mutant/' \
    -e "s/(head_pop \&\& count == 2'd2)/(head_pop \&\& 1'b1)/" rtl/smem_port.sv > "$work/smem_port_mutant.sv"
if ! grep -q "^module smem_port_mutant" "$work/smem_port_mutant.sv" \
   || ! grep -q "(head_pop && 1'b1)" "$work/smem_port_mutant.sv"; then
  echo "rtl/smem_port.sv no longer has the head load that this proof mutates"
  exit 1
fi

sed "s|@ROOT@|$root|; s|@WORK@|$work|" tb/port_head_proof.sby > "$work/port_head_proof.sby"
cd "$work" && sby -f port_head_proof.sby
