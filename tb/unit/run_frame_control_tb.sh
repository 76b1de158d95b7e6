#!/usr/bin/env bash
# Build and run the frame_control unit testbench (directed scenarios, then
# the random rounds); BUILD_DIR and RTL_DIR as for run_dispatch_tb.sh.
set -euo pipefail
exec bash "$(dirname "$0")/run_dispatch_tb.sh" frame_control
