#!/bin/sh
# ============================================================
# check_model.sh
# Build and run one Murphi model
# ============================================================
#
# check_model.sh MODEL BUILD NAME pass|fail DEADLOCK [CONSTANT=VALUE ...]

set -eu

model=$1
build=$2
name=$3
expect=$4
deadlock=$5
shift 5

# variant source with its constants set
mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  *$constant  *:" "$source"; then
        echo "$name: no constant $constant in $model"
        exit 1
    fi
    sed -i "s/^\(  *$constant  *:\).*;/\1 $value;/" "$source"
done

# verifier
rumur --quiet --deadlock-detection "$deadlock" --threads "${MODEL_THREADS:-4}" \
    --output "$build/$name.c" "$source"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

# Models that run past five minutes are cut down, so a longer run fails.
start=$(date +%s%N)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
stop=$(date +%s%N)
seconds=$(awk "BEGIN { printf \"%.1f\", ($stop - $start) / 1e9 }")
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
message=$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q}' "$build/$name.log")

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, stopped after 300 s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: pass, $states states, $seconds s"
    else
        echo "$name: FAIL, $message ($build/$name.log)"
        exit 1
    fi
else
    if [ "$status" -ne 0 ] && [ -n "$message" ]; then
        echo "$name: fails as expected, $message, $states states, $seconds s"
    else
        echo "$name: FAIL, no counterexample found ($build/$name.log)"
        exit 1
    fi
fi
