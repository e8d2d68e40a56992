#!/usr/bin/env bash
# ============================================================================
# check_fingerprint.sh
# Final DEF matched against its committed checksum
# ============================================================================

# Run as: flow/check_fingerprint.sh DEF RECORD

set -euo pipefail

def=$1
record=$2

if [[ ! -s $def ]]; then
    echo "check_fingerprint: $def is missing or empty"
    exit 1
fi
if [[ ! -s $record ]]; then
    echo "check_fingerprint: $record is missing or empty"
    exit 1
fi
expected=$(grep -v '^#' "$record" | awk 'NF { print $1; exit }')
if [[ ! $expected =~ ^[0-9a-f]{64}$ ]]; then
    echo "check_fingerprint: no checksum in $record"
    exit 1
fi

actual=$(sha256sum < "$def" | cut -d' ' -f1)
if [[ $actual != "$expected" ]]; then
    echo "check_fingerprint: $def differs from $record (sha256 $actual, recorded $expected)"
    exit 1
fi
echo "check_fingerprint: $def matches $record (sha256 $actual)"
