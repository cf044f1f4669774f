#!/bin/sh
set -eu

build=${1:?usage: run_models.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"

if ! command -v rumur > /dev/null 2>&1; then
    echo "rumur not found; install the Debian package rumur" >&2
    exit 1
fi

failed=0
for name in loe_messages loe_pipeline; do
    rumur --threads 2 --pack-state off --output "$build/$name.c" "$root/model/$name.m"
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

    status=0
    timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
    explored=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$build/$name.log" | sed 's/^[[:space:]]*//' || true)

    case $status in
    0)
        echo "$name: pass, $explored"
        ;;
    124)
        echo "$name: FAIL, no result within 300 s"
        failed=1
        ;;
    *)
        echo "$name: FAIL, $explored (log in $build/$name.log)"
        grep -A2 'error trace for the error' "$build/$name.log" | tail -n 1 || true
        grep -E 'not hit|violated' "$build/$name.log" || true
        failed=1
        ;;
    esac
done
exit $failed
