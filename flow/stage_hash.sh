#!/bin/bash
# Content hash of a stage's inputs
# usage: stage_hash.sh FILE... ; prints one hash of the files' content and the tool versions
set -euo pipefail
{
  for file in "$@"; do sha256sum "$file"; done
  yosys -V 2>/dev/null || true
  nextpnr-ecp5 --version 2>&1 | head -1 || true
} | sha256sum | cut -d' ' -f1
