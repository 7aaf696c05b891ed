#!/bin/sh
# =====================================================================
# run.sh
# Build and check the node-store protocol models
# =====================================================================
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${PROTOCOL_BUILD:-$here/../../build/protocol}
mkdir -p "$out"

# check MODEL NAME EXPECT [sed expressions]
# EXPECT is "pass" or the error text the variant must stop on.
check() {
    model=$1
    name=$2
    expect=$3
    shift 3
    sed -e 's/^//' "$@" "$here/$model.m" > "$out/$name.m"
    timeout 300 rumur --threads 4 --deadlock-detection off --output "$out/$name.c" "$out/$name.m"
    timeout 300 cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
    start=$(date +%s)
    status=0
    timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states' "$out/$name.log" | tail -1)
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: time-out after $seconds s"
        exit 1
    fi
    if [ "$expect" = pass ]; then
        if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
            echo "FAIL $name: $(grep -m1 -A2 'error trace for' "$out/$name.log" | tail -1)"
            exit 1
        fi
    elif ! grep -q "$expect" "$out/$name.log"; then
        echo "FAIL $name: expected \"$expect\""
        exit 1
    fi
    echo "ok   $name: $states, $seconds s"
}

table_window='s/TABLE_DEPTH   : WINDOW + 1/TABLE_DEPTH   : WINDOW/'
revision_b='s/REVISION_B    : false/REVISION_B    : true/'
one_shot='s/UNION_HOLD    : true/UNION_HOLD    : false/'

# message level
check node_store node_store                pass
check node_store node_store_table_window   pass -e "$table_window"
check node_store node_store_revb_hold      pass -e "$revision_b"
check node_store node_store_revb_one_shot  'result equals the sequential run' -e "$revision_b" -e "$one_shot"

# cycle level
check hop_pipeline hop_pipeline               pass
check hop_pipeline hop_pipeline_table_window  'candidate \(roots\|value\) differ' -e "$table_window"
check hop_pipeline hop_pipeline_revb_hold     pass -e "$revision_b"
check hop_pipeline hop_pipeline_revb_one_shot 'result equals the sequential run' -e "$revision_b" -e "$one_shot"
