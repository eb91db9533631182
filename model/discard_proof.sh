#!/usr/bin/env bash
# Proof that the link layer's discard flag is read only where top mutant 100 leaves it unchanged

set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
build=$(realpath -m "${MODEL_BUILD:-build/model}/discard_proof")
mkdir -p "$build"

# copy the link layer without its concurrent assertions, which the reader does not take
sed '/^  assert property/,/else \$error/d' "$root/rtl/lane/ssa_link_layer.sv" > "$build/ssa_link_layer.sv"
cp "$root/rtl/common/ssa_pkg.sv" "$root/model/discard_shadow.sv" "$build/"

# prove the invariant by k-induction, from reset
cat > "$build/discard_proof.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang ssa_pkg.sv ssa_link_layer.sv discard_shadow.sv --top ssa_link_layer
prep -top ssa_link_layer

[files]
$build/ssa_pkg.sv
$build/ssa_link_layer.sv
$build/discard_shadow.sv
SBY

echo "proving that discard and its shadow under top mutant 100 differ only while discard_void is set"
cd "$build"
sby -f discard_proof.sby | tail -3
