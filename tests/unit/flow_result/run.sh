#!/bin/bash
# Flow result check on its bad input
set -u
cd "$(dirname "$0")/../../.."

# run the check on a summary with negative setup and no pending rows
echo "flow_result: negative setup with nothing pending must fail"
if python3 scripts/check_flow_result.py --reports tests/unit/flow_result/negative_setup --pending /dev/null; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
