#!/bin/sh
set -eu

folder=$BUILD/equivalence
mkdir -p "$folder"
git show "$REFERENCE:rtl/qle_parser_walker.sv" > "$folder/reference_walker.sv"

# Both walkers see a clock gate that passes the clock, since every register is
# cut open into an input and an output before the comparison.
cat > "$folder/clock_gate.sv" <<'VERILOG'
module qle_clock_gate (input logic clock, input logic enable, input logic test_enable, output logic gated_clock);
    assign gated_clock = clock;
endmodule
VERILOG

# READ EACH WALKER
cat > "$folder/equivalence.ys" <<YOSYS
read_slang $folder/reference_walker.sv $folder/clock_gate.sv --top qle_parser_walker
hierarchy -top qle_parser_walker
proc; memory; flatten; opt_clean -purge
expose -dff -evert-dff
opt_clean -purge
rename qle_parser_walker reference
design -stash reference
read_slang rtl/qle_parser_walker.sv $folder/clock_gate.sv --top qle_parser_walker
hierarchy -top qle_parser_walker
proc; memory; flatten; opt_clean -purge
expose -dff -evert-dff
opt_clean -purge
rename qle_parser_walker current
design -stash current

# COMPARE
design -copy-from reference -as reference reference
design -copy-from current -as current current
miter -equiv -flatten -make_outputs reference current miter
hierarchy -top miter
flatten; opt -fast
sat -verify -prove trigger 0 -timeout 600 miter
YOSYS

yosys -q -l "$folder/equivalence.log" "$folder/equivalence.ys"
grep -q "no model found: SUCCESS" "$folder/equivalence.log"
echo "walker equal to $REFERENCE in every register state"
