#!/bin/bash
# Content hash of the synthesis inputs for one configuration
set -euo pipefail
cd "$(dirname "$0")/.."
inputs=$(find rtl -name '*.sv' | sort; echo flow/synth.tcl flow/cells_io_bb.v flow/carry_ends.py flow/replicate.py)
echo "$(flow/stage_hash.sh $inputs)-${1:-full}"
