# sourced by the stage scripts
set -euo pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
BUILD=${BUILD:-$ROOT/build}
case "$BUILD" in /*) ;; *) BUILD=$ROOT/$BUILD ;; esac
PYTHON=${PYTHON:-python3}
VARIANT=${VARIANT:-E}
SEED=${SEED:-1}
export TMPDIR=/tmp

DEVICE="--85k --package CABGA756 --speed 8"
TOP=l1calo_top

die() {
    echo "flow: error: $*" >&2
    exit 1
}

need() {
    for tool in "$@"; do
        command -v "$tool" >/dev/null || die "$tool is not on PATH"
    done
}

variant_value() {
    case "$VARIANT" in
        E) echo 0 ;;
        N) echo 1 ;;
        *) die "VARIANT must be E or N, not '$VARIANT'" ;;
    esac
}

rtl_files() {
    find "$ROOT/rtl" -name '*.sv' | LC_ALL=C sort
}

cell_library() {
    local library
    library="$(yosys-config --datdir)/ecp5/cells_bb.v"
    [ -f "$library" ] || die "ECP5 cell library $library is missing"
    echo "$library"
}

# the carry cell, which the installed library lacks
carry_cell() {
    echo "$ROOT/flow/ecp5_carry.v"
}

# key of a stage: its settings and the content of its inputs, never their dates
content_key() {
    local settings=$1
    shift
    {
        printf '%s\n' "$settings"
        for file in "$@"; do
            [ -f "$file" ] || die "missing input $file"
            printf '%s ' "${file#"$ROOT"/}"
            sha256sum <"$file" | cut -d' ' -f1
        done
    } | sha256sum | cut -c1-16
}

# run a stage body once per key; the stage directory appears only when the body succeeds
run_stage() {
    local area=$1 key=$2 body=$3
    local target="$area/$key"
    if [ -f "$target/stage.ok" ]; then
        echo "flow: ${target#"$BUILD"/} is up to date"
    else
        rm -rf "$target.partial"
        mkdir -p "$target.partial"
        ( cd "$target.partial" && "$body" ) || die "${target#"$BUILD"/} failed, see $target.partial"
        touch "$target.partial/stage.ok"
        rm -rf "$target"
        mv "$target.partial" "$target"
        echo "flow: ${target#"$BUILD"/} done"
    fi
    ln -sfn "$key" "$area/latest"
}

# fail when a log lacks a line that a later step reads
expect_line() {
    local pattern=$1 file=$2
    grep -q -- "$pattern" "$file" || die "$file has no line matching '$pattern'"
}
