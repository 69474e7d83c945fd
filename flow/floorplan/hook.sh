# sourced after flow/common.sh by the place-and-route scripts: the floorplan inputs, the cell
# classification stage and the nextpnr options that apply the regions and the shell lock

FLOORPLAN=$ROOT/flow/floorplan
FLOORPLAN_SCRIPTS=("$FLOORPLAN/floorplan.py" "$FLOORPLAN/classify.py" "$FLOORPLAN/hooks.py"
    "$FLOORPLAN/pre_place.py" "$FLOORPLAN/pre_route.py" "$FLOORPLAN/post_route.py" "$FLOORPLAN/hold.py" "$FLOORPLAN/sdf.py"
    "$ROOT/flow/placement.py")
SHELL_PLACEMENT=${SHELL_PLACEMENT:-$ROOT/constraints/shell_placement.csv}

# classify the netlist once per content; sets FLOORPLAN_ASSIGNMENT
floorplan_classify() {
    local netlist=$1
    local key
    key=$(content_key "classify" "$netlist" "$FLOORPLAN/classify.py" "$FLOORPLAN/floorplan.py")
    classify_body() {
        "$PYTHON" "$FLOORPLAN/classify.py" "$netlist" --require-core --out assignment.csv >classify.txt 2>&1
        local status=$?
        cat classify.txt
        return $status
    }
    if ! (run_stage "$BUILD/floorplan/classify/$VARIANT" "$key" classify_body) >"$BUILD/floorplan-classify-$VARIANT.log" 2>&1; then
        cat "$BUILD/floorplan-classify-$VARIANT.log" >&2
        die "variant $VARIANT cannot be floorplanned (see above): a netlist without its core is not built, and the shell must be its own level (read_slang --best-effort-hierarchy)"
    fi
    FLOORPLAN_ASSIGNMENT=$BUILD/floorplan/classify/$VARIANT/$key/assignment.csv
    export FLOORPLAN_ASSIGNMENT FLOORPLAN_DIR=$FLOORPLAN
}

# the shell lock in use: none, or the committed placement file; variant N never runs without it
floorplan_lock() {
    local mode=${SHELL_LOCK:-auto}
    case "$mode" in
        none)
            [ "$VARIANT" = N ] && die "variant N is placed only with the shell lock"
            FLOORPLAN_LOCK= ;;
        auto)
            if [ -f "$SHELL_PLACEMENT" ]; then
                FLOORPLAN_LOCK=$SHELL_PLACEMENT
            elif [ "$VARIANT" = N ]; then
                die "variant N needs $SHELL_PLACEMENT, run 'make shell-lock' first"
            else
                FLOORPLAN_LOCK=
            fi ;;
        *)
            [ -f "$mode" ] || die "shell lock $mode does not exist"
            FLOORPLAN_LOCK=$mode ;;
    esac
    export FLOORPLAN_LOCK
}

floorplan_options() {
    echo "--pre-place $FLOORPLAN/pre_place.py --pre-route $FLOORPLAN/pre_route.py --post-route $FLOORPLAN/post_route.py"
}
