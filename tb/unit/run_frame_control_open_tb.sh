#!/usr/bin/env bash
# Open findings of the frame_control unit testbench (tb/pending)
set -euo pipefail
exec bash "$(dirname "$0")/run_dispatch_tb.sh" frame_control_open
