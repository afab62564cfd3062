#!/usr/bin/env bash
# start of a metal-only ECO: the DEF and every GDS layer equal to their record
# usage: eco_start.sh DEF GDS DEF_MD5_RECORD LAYER_RECORD
set -u
def=$1 gds=$2 def_record=$3 layer_record=$4
status=0

expected=$(awk '!/^#/ {print $1; exit}' "$def_record")
actual=$(md5sum < "$def" | cut -d' ' -f1)
if [ -z "$expected" ]; then
    echo "FAIL start: no digest in $def_record"
    status=1
elif [ "$actual" != "$expected" ]; then
    echo "FAIL start: DEF digest $actual, recorded $expected"
    status=1
else
    echo "start DEF digest $actual as recorded"
fi

layers=$(mktemp)
if ! ${PYTHON_EXE:-python3} "$(dirname "$0")/gds_layers.py" digest "$gds" > "$layers"; then
    echo "FAIL start: cannot read the layers of $gds"
    status=1
elif ! diff <(grep -v '^#' "$layer_record") "$layers" > "$layers.diff"; then
    echo "FAIL start: GDS layers differ from $layer_record"
    sed 's/^/    /' "$layers.diff"
    status=1
else
    echo "start GDS: $(wc -l < "$layers") layers as recorded"
fi
rm -f "$layers" "$layers.diff"
exit $status
