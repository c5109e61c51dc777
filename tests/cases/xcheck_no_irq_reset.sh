#!/usr/bin/env bash
# ============================================================================
# xcheck_no_irq_reset.sh   Reset check on RTL without the interrupt reset
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

build=$(realpath "${BUILD:-build}")
out=$build/cases/xcheck_no_irq_reset
mkdir -p "$out"

# The interrupt status register loses its reset. Its set bit of the core
# reset keeps irq known, but the status read returns unknown bits.
perl -0pe 's/if \(rst\) begin\s*irq_status <= .0;\s*end else begin\s*(irq_status <= [^\n]*)\s*end/$1/' \
    rtl/aoa_ahb_regs.sv > "$out/aoa_ahb_regs.sv"
if cmp -s rtl/aoa_ahb_regs.sv "$out/aoa_ahb_regs.sv"; then
    echo "CASE FAIL: the reset of irq_status was not found"
    exit 1
fi
diff rtl/aoa_ahb_regs.sv "$out/aoa_ahb_regs.sv"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
            | sed "s|rtl/aoa_ahb_regs.sv|$out/aoa_ahb_regs.sv|")

make --no-print-directory xcheck BUILD="$build" FOUR_STATE_DIR="$out" RTL_FILES="$rtl_files"
status=$?

if [ $status -ne 0 ] && grep -q '^BENCH FAIL' "$out/xcheck.log"; then
    echo "CASE PASS: the reset check failed without the interrupt reset"
    exit 0
fi
echo "CASE FAIL: the reset check passed without the interrupt reset"
exit 1
