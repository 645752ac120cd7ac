#!/bin/bash
# Copies rtl/ into the folder given, with the reset of the free-tag credit
# register (free_credit) taken out, for reset_x to fail on.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
target=$1
mkdir -p "$target"
cp "$root"/rtl/*.sv "$target"/

perl -0pi -e "s/if \(reset\) begin\n\s*free_credit <= '0;\n\s*end else begin\n\s*(free_credit <= take_valid;)\n\s*end/\1/" "$target/slb_rename.sv"

if grep -q "free_credit <= '0;" "$target/slb_rename.sv"; then
  echo "the reset of free_credit was not found in rtl/slb_rename.sv" >&2
  exit 1
fi
