#!/usr/bin/env bash
# bitstream from the routed configuration
source "$(dirname "$0")/common.sh"
need ecppack

"$ROOT/flow/pnr.sh"
config="$BUILD/pnr/$VARIANT/seed$SEED/latest/l1calo.config"
key=$(content_key "bitstream $(command -v ecppack)" "$config" "$0")

bitstream_body() {
    ecppack --compress "$config" l1calo.bit || return 1
    [ -s l1calo.bit ] || return 1
}

run_stage "$BUILD/bitstream/$VARIANT/seed$SEED" "$key" bitstream_body
ls -l "$BUILD/bitstream/$VARIANT/seed$SEED/latest/l1calo.bit"
