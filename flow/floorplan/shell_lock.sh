#!/usr/bin/env bash
# the shell lock: variant E on the committed seed with the shell placed freely; its shell placement is
# written to constraints/shell_placement.csv only when that run meets every clock
source "$(dirname "$0")/../common.sh"
source "$(dirname "$0")/hook.sh"

[ "$VARIANT" = E ] || die "the shell lock comes from variant E"
COMMITTED_SEED=${COMMITTED_SEED:-1}
scratch="$BUILD/floorplan/shell-lock"
mkdir -p "$scratch"

status=0
SEEDS=$COMMITTED_SEED SHELL_LOCK=none SUMMARY=no bash "$FLOORPLAN/release.sh" || status=$?
dir=$(ls -d "$BUILD/floorplan/pnr/E/free/seed$COMMITTED_SEED/latest" 2>/dev/null || true)
[ "$status" -eq 0 ] && [ -n "$dir" ] || die "variant E did not route and meet timing on seed $COMMITTED_SEED, so no lock is written"
dir=$(cd "$dir" && pwd -P)
"$PYTHON" "$FLOORPLAN/summary.py" --variant E --clocks "$ROOT/constraints/clocks.csv" --committed "$COMMITTED_SEED" \
    --single --out "$scratch/summary.md" "$COMMITTED_SEED=$dir" ||
    die "variant E does not meet every clock on seed $COMMITTED_SEED, so no lock is written"
"$PYTHON" "$FLOORPLAN/lock.py" export "$dir/shell_cells.csv" "${NETLIST:-$BUILD/synth/E/latest/l1calo.json}" "$SHELL_PLACEMENT" \
    --source "variant E, seed $COMMITTED_SEED, $(nextpnr-ecp5 --version 2>&1 | tr -d '"')"
