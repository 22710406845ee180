#!/bin/bash
# ----------------------------------------------------------------------------
# prove_tracker_parity.sh : induction proof of even tracker offsets
# ----------------------------------------------------------------------------

set -euo pipefail
work=$1

# Parity 1 is the bad input, which must fail
parity=${2:-0}
mkdir -p "$work"

# The property is spliced in ahead of the module's end.
awk -v property=tests/cases/tracker_parity.sv '
    /^endmodule/ { while ((getline line < property) > 0) print line }
    { print }' rtl/codeword_tracker.sv |
    sed "s/== PARITY/== 1'b$parity/g" > "$work/tracker_parity.sv"

cat > "$work/prove.ys" <<YOSYS
read_verilog -sv -formal $work/tracker_parity.sv
prep -top codeword_tracker
async2sync
sat -tempinduct -prove-asserts -maxsteps 6
YOSYS

if yosys -q -l "$work/prove.log" -s "$work/prove.ys" >/dev/null 2>&1 &&
   grep -q "Induction step proven: SUCCESS" "$work/prove.log"; then
    echo "tracker parity: PASS (induction proven, $work/prove.log)"
else
    echo "tracker parity: FAIL (see $work/prove.log)"
    exit 1
fi
