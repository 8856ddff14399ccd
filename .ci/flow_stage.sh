#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

make ci-flow THREADS=8
