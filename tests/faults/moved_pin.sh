#!/bin/bash
# deliberate test bug: in_valid is on M3 in the abstract, a layer that the pin plan does not use
set -eu
lef=${1:-build/views/sucrose_mfnr.lef}
awk '/^  PIN in_valid$/ {pin = 1} pin && /LAYER M4/ {sub(/M4/, "M3"); pin = 0} {print}' "$lef" > "$lef.planted"
mv "$lef.planted" "$lef"
