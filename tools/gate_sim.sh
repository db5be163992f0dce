# Shared by the gate-level simulation scripts: poppy and the kit's cell models in every flavour

POPPY=${POPPY:-poppy}
CELL_MODEL_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The kit ships RVT models only. We write a run-time copy that also has each module under its LVT
# and SLVT names, and keeps the UDPs that every file repeats only once, so that one compile reads all.
cell_models() {
    local out=$1
    local files=("$CELL_MODEL_DIR"/asap7sc7p5t_*_RVT_*.v "$CELL_MODEL_DIR"/empty.v)
    [ -f "${files[0]}" ] || { echo "no cell models in $CELL_MODEL_DIR" >&2; return 1; }
    awk '
        /^[ \t]*primitive[ \t]/ {
            name = $2
            sub(/[ \t(].*/, "", name)
            skipping = (name in seen)
            seen[name] = 1
        }
        !skipping { print }
        /^[ \t]*endprimitive/ { skipping = 0 }
    ' "${files[@]}" > "$out"
    for flavour in L SL; do
        awk '
            /^[ \t]*primitive[ \t]/ { skipping = 1 }
            !skipping { print }
            /^[ \t]*endprimitive/ { skipping = 0 }
        ' "${files[@]}" | sed -E "s/(_ASAP7_75t_)R\b/\1$flavour/g" >> "$out"
    done
}

# The netlist of a database, written by the router; a Verilog netlist is taken as it is
netlist_of() {
    local source=$1 work=$2
    if [[ "$source" != *.odb ]]; then
        realpath "$source"
        return
    fi
    printf 'read_db $::env(DB_FILE)\nwrite_verilog $::env(NETLIST_FILE)\n' > "$work/write_netlist.tcl"
    DB_FILE=$(realpath "$source") NETLIST_FILE="$work/netlist.v" \
        "${LAYPNR:-laypnr}" -exit -no_init -no_splash "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { tail -5 "$work/write_netlist.log" >&2; return 1; }
    echo "$work/netlist.v"
}
