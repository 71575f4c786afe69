#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# GATE THROUGH GLOBAL PLACEMENT
make -f flow/pipe.mk pipe-gate

# FLOORPLAN AND SCAN CHECK OF THE PLACED PARTITION
make -f flow/pipe.mk pipe-check
