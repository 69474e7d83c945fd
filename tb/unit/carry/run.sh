#!/usr/bin/env bash
# usage: tb/unit/carry/run.sh [build folder, default build/unit/carry]; SEED sets the random vectors
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/carry
build=${1:-$root/build/unit/carry}
mkdir -p "$build" && build=$(cd "$build" && pwd) || { echo "FAIL cannot create the build folder"; echo "0 passed, 1 failed"; exit 1; }
seed=${SEED:-1}
export TMPDIR=/tmp
start=$SECONDS
passed=0
failed=0

missing=""
for tool in yosys yosys-config iverilog vvp python3 sed; do
    command -v "$tool" >/dev/null || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "FAIL not on PATH:$missing"
    echo "0 passed, 1 failed"
    exit 1
fi

cells=$(yosys-config --datdir)/ecp5
model=$root/tb/primitives/CCU2C.v
adder=$root/rtl/core/masked_adder.sv
for file in "$cells/cells_sim.v" "$cells/ccu2c_sim.vh" "$cells/common_sim.vh" "$cells/cells_bb.v" \
        "$root/flow/ecp5_carry.v" "$model" "$adder"; do
    [ -f "$file" ] || { echo "FAIL missing $file"; echo "0 passed, 1 failed"; exit 1; }
done

rm -rf "$build/reference" "$build/cells" "$build/adder" "$build/selftest"
mkdir -p "$build/reference" "$build/cells" "$build/adder" "$build/selftest"

# reference cell under its own name
cp "$cells/cells_sim.v" "$cells/ccu2c_sim.vh" "$build/reference/"
sed -i 's/^\(\s*module\s\+\)CCU2C\b/\1REFERENCE_CCU2C/' "$build/reference/ccu2c_sim.vh"
if [ "$(grep -c '^\s*module\s\+REFERENCE_CCU2C\b' "$build/reference/ccu2c_sim.vh")" != 1 ] \
        || grep -q '^\s*module\s\+CCU2C\b' "$build/reference/ccu2c_sim.vh"; then
    echo "FAIL the reference CCU2C could not be renamed in $build/reference/ccu2c_sim.vh"
    echo "0 passed, 1 failed"
    exit 1
fi

# planted faults: the generate read at C = D = 1, and bits 1 and 2 of the first half's generate swapped
sed 's/1'"'"'b0, 1'"'"'b0, \(B[01]\), \(A[01]\))/1'"'"'b1, 1'"'"'b1, \1, \2)/' "$model" > "$build/selftest/CCU2C_generate_high.v"
sed 's/1'"'"'b0, 1'"'"'b0, B0, A0)/1'"'"'b0, 1'"'"'b0, A0, B0)/' "$model" > "$build/selftest/CCU2C_generate_swapped.v"
high_lines=$(diff "$model" "$build/selftest/CCU2C_generate_high.v" | grep -c '^>')
swapped_lines=$(diff "$model" "$build/selftest/CCU2C_generate_swapped.v" | grep -c '^>')

# planted fault: bit 15 of the first nonzero 16-bit INIT literal of masked_adder flipped
python3 - "$adder" "$build/selftest/masked_adder.sv" > "$build/selftest/masked_adder.txt" 2>&1 <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
for match in re.finditer(r"16'h([0-9a-fA-F]{4})", text):
    value = int(match.group(1), 16)
    if value:
        planted = f"16'h{value ^ 0x8000:04X}"
        open(sys.argv[2], "w").write(text[:match.start()] + planted + text[match.end():])
        print(f"{match.group(0)} planted as {planted}")
        break
else:
    sys.exit("no nonzero 16-bit literal in masked_adder")
EOF

# run a command with its output and exit code in a log
logged() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    echo $? > "$log.code"
}

# at most two jobs at a time
launch() {
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
    "$@" &
}

# the whole design is elaborated from its roots, and every module that instantiates CCU2C once more
# on its own, so that a module no root reaches still gives its parameters
elaborate() {
    local out=$build/cells
    mapfile -t rtl < <(find "$root/rtl" -name '*.sv' | LC_ALL=C sort)
    mapfile -t sources < <(grep -lw CCU2C "${rtl[@]}")
    printf '%s\n' "${sources[@]}" > "$out/sources.txt"
    local script="read_slang $cells/cells_bb.v $root/flow/ecp5_carry.v ${rtl[*]} --best-effort-hierarchy;
                  tee -q -o $out/design.dump dump t:CCU2C"
    if [ "${#sources[@]}" -gt 0 ]; then
        local tops
        tops=$(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_$]*\).*/--top \1/p' "${sources[@]}" | tr '\n' ' ')
        script="$script; design -reset;
                read_slang $cells/cells_bb.v $root/flow/ecp5_carry.v ${rtl[*]} $tops;
                tee -q -o $out/modules.dump dump t:CCU2C"
    fi
    yosys -q -p "$script" || return 1
    if [ "${#sources[@]}" -gt 0 ] && ! grep -q '^\s*cell \\CCU2C ' "$out/design.dump" "$out/modules.dump"; then
        echo "no CCU2C cell was elaborated, though ${sources[*]} name it"
        return 1
    fi
    echo "$(grep -c '^\s*cell \\CCU2C ' "$out/design.dump") carry cells in the design, from ${#sources[@]} files"
}

compare_cells() {
    local cell_model=$1 out=$2
    mkdir -p "$out"
    # both cells_sim.v and common_sim.vh include the flip-flop and IO cells, which are not needed here,
    # so NO_INCLUDES keeps them out to avoid declaring them twice
    (cd "$build/reference" && iverilog -g2012 -DNO_INCLUDES -I . -I "$cells" -o "$out/bench.vvp" \
        -s tb_carry_cells "$build/cells/bench.v" "$cell_model" cells_sim.v) || return 1
    vvp -n "$out/bench.vvp"
}

cell_checks() {
    local dumps=() sources=()
    logged "$build/cells/elaborate.log" elaborate
    for dump in "$build/cells/design.dump" "$build/cells/modules.dump"; do
        [ -f "$dump" ] && dumps+=(--dump "$dump")
    done
    [ -f "$build/cells/sources.txt" ] && mapfile -t sources < "$build/cells/sources.txt"
    local source_args=()
    for source in "${sources[@]}"; do
        [ -n "$source" ] && source_args+=(--source "$source")
    done
    logged "$build/cells/bench.log" python3 "$here/cell_bench.py" "${dumps[@]}" "${source_args[@]}" \
        --seed "$seed" --out "$build/cells/bench.v"
    logged "$build/cells/compare.log" compare_cells "$model" "$build/cells/model"
    logged "$build/selftest/generate_high.log" compare_cells "$build/selftest/CCU2C_generate_high.v" "$build/selftest/generate_high"
    logged "$build/selftest/generate_swapped.log" compare_cells "$build/selftest/CCU2C_generate_swapped.v" "$build/selftest/generate_swapped"
}

# masked_adder at one width, on the project model or on the yosys cell
adder_run() {
    local width=$1 design=$2 cell=$3 out=$4
    mkdir -p "$out"
    if [ "$cell" = reference ]; then
        (cd "$out" && iverilog -g2012 -DNO_INCLUDES -I "$cells" -P tb_masked_adder.WIDTH="$width" -o "$out/tb.vvp" \
            -s tb_masked_adder "$here/tb_masked_adder.sv" "$design" "$cells/cells_sim.v") || return 1
    else
        iverilog -g2012 -P tb_masked_adder.WIDTH="$width" -o "$out/tb.vvp" \
            -s tb_masked_adder "$here/tb_masked_adder.sv" "$design" "$model" || return 1
    fi
    vvp -n "$out/tb.vvp" +seed="$seed"
}

launch cell_checks
adder_widths="5 13 14 16"
for width in $adder_widths; do
    launch logged "$build/adder/width$width.log" adder_run "$width" "$adder" model "$build/adder/width$width"
done
for width in 13 14; do
    launch logged "$build/adder/reference$width.log" adder_run "$width" "$adder" reference "$build/adder/reference$width"
done
launch logged "$build/selftest/adder.log" adder_run 13 "$build/selftest/masked_adder.sv" model "$build/selftest/adder"
wait

# a log's verdict is its line "N passed, M failed"
verdict() {
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" 2>/dev/null | tail -1
}

code_of() {
    cat "$1.code" 2>/dev/null || echo none
}

tally() {
    local name=$1 log=$2
    local line code
    line=$(verdict "$log")
    code=$(code_of "$log")
    if [ -z "$line" ]; then
        echo "FAIL $name: no verdict (exit $code), see $log"
        failed=$((failed + 1))
        return
    fi
    local p=${line%% passed*} f=${line#*, }
    f=${f%% failed}
    passed=$((passed + p))
    failed=$((failed + f))
    if [ "$code" != 0 ] && [ "$f" = 0 ]; then
        echo "FAIL $name: $line but exit $code, see $log"
        failed=$((failed + 1))
        return
    fi
    [ "$f" = 0 ] && echo "$name: $line" || { echo "$name: $line, see $log"; grep '^FAIL' "$log" | head -5; }
}

# a planted fault must come out as at least one failure
expect_failure() {
    local name=$1 log=$2 planted=$3
    local line
    line=$(verdict "$log")
    if [ "$planted" != yes ]; then
        echo "FAIL self-test $name: the fault could not be planted"
        failed=$((failed + 1))
    elif [ -z "$line" ]; then
        echo "FAIL self-test $name: no verdict (exit $(code_of "$log")), see $log"
        failed=$((failed + 1))
    elif [ "${line#*, }" = "0 failed" ]; then
        echo "FAIL self-test $name: the planted fault passed ($line)"
        failed=$((failed + 1))
    else
        echo "self-test $name: caught ($line)"
        passed=$((passed + 1))
    fi
}

if [ "$(code_of "$build/cells/elaborate.log")" = 0 ]; then
    echo "rtl carry cells: $(tail -1 "$build/cells/elaborate.log")"
    passed=$((passed + 1))
else
    echo "FAIL rtl carry cells: elaboration failed, see $build/cells/elaborate.log"
    failed=$((failed + 1))
fi
if [ "$(code_of "$build/cells/bench.log")" = 0 ]; then
    echo "cell parameter sets: $(tail -1 "$build/cells/bench.log")"
else
    echo "FAIL cell parameter sets: see $build/cells/bench.log"
fi
tally "model against yosys cell" "$build/cells/compare.log"
for width in $adder_widths; do
    tally "masked_adder WIDTH $width" "$build/adder/width$width.log"
done
for width in 13 14; do
    tally "masked_adder WIDTH $width on the yosys cell" "$build/adder/reference$width.log"
done

[ "$high_lines" = 2 ] && high=yes || high=no
[ "$swapped_lines" = 1 ] && swapped=yes || swapped=no
expect_failure "model with the generate at C = D = 1" "$build/selftest/generate_high.log" "$high"
expect_failure "model with generate bits swapped" "$build/selftest/generate_swapped.log" "$swapped"
[ -s "$build/selftest/masked_adder.sv" ] && adder_planted=yes || adder_planted=no
expect_failure "masked_adder with $(cat "$build/selftest/masked_adder.txt")" "$build/selftest/adder.log" "$adder_planted"

echo "elapsed $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
