#!/usr/bin/env bash
# synthesis with the hierarchy kept, and the LUT4, flip-flop, RAM and multiplier count of each unit
source "$(dirname "$0")/common.sh"
need yosys yosys-config sha256sum

value=$(variant_value)
library=$(cell_library)
carry=$(carry_cell)
alu=$ROOT/flow/ecp5_alu.v
mapfile -t files < <(rtl_files)
key=$(content_key "area $TOP VARIANT=$value $(yosys -V)" "${files[@]}" "$library" "$carry" "$alu" "$0" \
    "$ROOT/flow/common.sh" "$ROOT/flow/reports.py")

area_body() {
    yosys -q -l synth.log -p "
        read_slang $library $carry ${files[*]} --top $TOP -G VARIANT=$value --best-effort-hierarchy;
        synth_ecp5 -nowidelut -noflatten -top $TOP -run begin:map_gates;
        maccmap;
        techmap -map $alu;
        synth_ecp5 -nowidelut -noflatten -top $TOP -run map_gates:;
        tee -q -o hierarchy.json stat -json" >/dev/null || return 1
    "$PYTHON" "$ROOT/flow/reports.py" area hierarchy.json | tee area.txt
}

run_stage "$BUILD/area/$VARIANT" "$key" area_body
cat "$BUILD/area/$VARIANT/latest/area.txt"
