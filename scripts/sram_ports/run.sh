#!/usr/bin/env bash
# SRAM port check: run.sh OUT_DIR [FAULT_PATCH], with the Verilator options in BENCH_VERILATOR_FLAGS
set -uo pipefail

out=$1
fault=${2:-}
kit=$PDK_ROOT/sky130A/libs.ref
here=$(dirname "$0")

rm -rf "$out"
mkdir -p "$out/copy"

# RTL copy, with the fault if one is given
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
cp --parents $files "$out/copy/"
if [ -n "$fault" ]; then
    patch -d "$out/copy" -p1 -s < "$fault" || { echo "FAIL sram ports: $fault does not apply"; exit 1; }
    echo "sram ports: $fault applied to the copy"
fi

# SRAM model without its access log, which would fill the run logs
sed -E 's/(parameter VERBOSE = )1/\10/' "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$out/sram.v"

# The bench with a monitor on every SRAM macro. The C++ model is compiled at -O0, as for the listed bench misses.
# A faulty copy is built without its assertions, as the sign-off mutant run reads the RTL, so that the RTL's own
# assertions do not stop the run ahead of the check.
flags=$BENCH_VERILATOR_FLAGS
[ -n "$fault" ] && flags="$flags --no-assert"
if ! verilator $flags --Mdir "$out/obj" --top-module "$top" \
        "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
        "$out/sram.v" $(printf "$out/copy/%s " $files) $bench "$here/sram_port_monitor.sv" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "FAIL sram ports: Verilator could not build the bench"
    exit 1
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    echo "FAIL sram ports: the bench did not compile"
    exit 1
fi

# Every run of the sign-off bench, four at a time; with a fault the idle run alone
if [ -n "$fault" ]; then
    runs="+test=idle"
else
    runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
export out period
echo "$runs" | xargs -P 4 -I{} sh -c \
    'name=$(echo "{}" | tr -d "+" | tr " " ","); \
     timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/obj/bench" +verilator+seed+1 {} \
         +sram_ports +period_ns=$period > "$out/$name.log" 2>&1; echo $? > "$out/$name.status"'

status=0
for run in $runs; do
    name=$(echo "$run" | tr -d "+" | tr " " ",")
    log=$out/$name.log
    first=$(grep -m 1 -E 'BENCH FAIL|%Error' "$log")
    last=$(grep -v -e '^- ' -e '^$' -e ' Reading ' -e ' Writing ' "$log" | tail -n 1)
    if [ "$(cat "$out/$name.status")" = 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
        echo "PASS sram ports $name"
    else
        echo "FAIL sram ports $name: ${first:-$last}"
        status=1
    fi
done
exit $status
