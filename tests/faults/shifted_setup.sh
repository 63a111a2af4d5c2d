#!/bin/bash
# deliberate test bug: the SS Liberty view states a setup time of in_valid 10 ps below the design's
set -eu
lib=${1:-build/views/sucrose_mfnr_SS.lib}
awk 'BEGIN {pin = ""}
  /pin\("in_valid"\)/ {pin = "in_valid"}
  pin == "in_valid" && /timing_type : setup_rising/ {setup = 1}
  setup && /values\(/ && !done {
    match($0, /"[^"]*"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) - 10
    sub(/"[^"]*"/, "\"" sprintf("%.5f", value) "\"")
    done = 1
  }
  {print}' "$lib" > "$lib.planted"
mv "$lib.planted" "$lib"
