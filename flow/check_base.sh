#!/usr/bin/env bash
# ============================================================================
# check_base.sh
# Rebuilt base matched against the released database
# ============================================================================

# Run as: flow/check_base.sh DEF RECORD

set -euo pipefail

def=$1
record=$2

if [[ ! -s $def ]]; then
    echo "check_base: $def is missing or empty"
    exit 1
fi
expected=$(grep -v '^#' "$record" | awk 'NF { print $1; exit }')
if [[ ! $expected =~ ^[0-9a-f]{64}$ ]]; then
    echo "check_base: no checksum in $record"
    exit 1
fi

actual=$(sha256sum < "$def" | cut -d' ' -f1)
if [[ $actual != "$expected" ]]; then
    echo "check_base: $def is not the released database (sha256 $actual, release $expected)"
    exit 1
fi
echo "check_base: $def is the released database (sha256 $actual)"
