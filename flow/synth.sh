#!/usr/bin/env bash
# synthesis of the whole design for one variant
source "$(dirname "$0")/common.sh"
need yosys yosys-config sha256sum

value=$(variant_value)
library=$(cell_library)
mapfile -t files < <(rtl_files)
[ "${#files[@]}" -gt 0 ] || die "no RTL under $ROOT/rtl"
key=$(content_key "synth $TOP VARIANT=$value $(yosys -V)" "${files[@]}" "$library" "$0" "$ROOT/flow/common.sh" "$ROOT/flow/reports.py")

synth_body() {
    yosys -q -l synth.log -p "
        read_slang $library ${files[*]} --top $TOP -G VARIANT=$value --best-effort-hierarchy;
        synth_ecp5 -nowidelut -top $TOP;
        delete t:\$scopeinfo;
        write_json l1calo.json;
        tee -q -o utilization.json stat -json" >/dev/null || return 1
    "$PYTHON" "$ROOT/flow/reports.py" yosys utilization.json "$TOP" | tee utilization.txt
}

run_stage "$BUILD/synth/$VARIANT" "$key" synth_body
cat "$BUILD/synth/$VARIANT/latest/utilization.txt"
