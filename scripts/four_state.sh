#!/usr/bin/env bash
# Four-state (Icarus) run of amethyst_str after reset; extra arguments go to vvp (+x_reset=core)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/four_state"
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow directory}"
mkdir -p "$build"
cd "$root"

rtl=(rtl/str_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/str_pkg.sv ] || rtl+=("$file")
done

# Neither Icarus nor Yosys parses the kit model's specify block, so it is read without it.
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v" \
  > "$build/fakeram7_256x32.v"

# Icarus does not read all of the RTL's SystemVerilog, so Yosys elaborates it first and writes
# plain Verilog with the cells and macros left as instances. Its muxes carry X as gates do.
yosys -q -l "$build/elaborate.log" -p "
  read_verilog -sv -lib tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_64x64.sv $build/fakeram7_256x32.v
  read_slang --top amethyst_str ${rtl[*]}
  proc
  opt_clean
  write_verilog -noattr $build/amethyst_str_elaborated.v
"

iverilog -g2012 -o "$build/xcheck.vvp" -s amethyst_str_xcheck_tb \
  tb/amethyst_str_xcheck_tb.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv \
  tb/models/fakeregfile_64x64.sv \
  "$build/fakeram7_256x32.v" \
  "$build/amethyst_str_elaborated.v"

vvp -n "$build/xcheck.vvp" "$@" | tee "$build/xcheck.log"
! grep -q "XCHECK FAIL" "$build/xcheck.log"
grep -qx "XCHECK PASS" "$build/xcheck.log"
