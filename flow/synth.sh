#!/usr/bin/env bash
# synthesis of the whole design for one variant
source "$(dirname "$0")/common.sh"
need yosys yosys-config sha256sum

value=$(variant_value)
library=$(cell_library)
carry=$(carry_cell)
alu=$ROOT/flow/ecp5_alu.v
mapfile -t files < <(rtl_files)
[ "${#files[@]}" -gt 0 ] || die "no RTL under $ROOT/rtl"
key=$(content_key "synth $TOP VARIANT=$value $(yosys -V)" "${files[@]}" "$library" "$carry" "$alu" "$0" "$ROOT/flow/common.sh" "$ROOT/flow/reports.py" \
    "$ROOT/flow/carry_ends.py")

synth_body() {
    yosys -q -l synth.log -p "
        read_slang $library $carry ${files[*]} --top $TOP -G VARIANT=$value --best-effort-hierarchy;
        synth_ecp5 -nowidelut -top $TOP -run begin:map_gates;
        maccmap;
        techmap -map $alu;
        synth_ecp5 -nowidelut -top $TOP -run map_gates:;
        delete t:\$scopeinfo;
        write_json synthesized.json;
        tee -q -o utilization.json stat -json" >/dev/null || return 1
    "$PYTHON" "$ROOT/flow/carry_ends.py" synthesized.json l1calo.json || return 1
    "$PYTHON" "$ROOT/flow/reports.py" yosys utilization.json "$TOP" | tee utilization.txt
}

run_stage "$BUILD/synth/$VARIANT" "$key" synth_body
cat "$BUILD/synth/$VARIANT/latest/utilization.txt"
