# Mutant of the split (make half-mutants): the second pass takes sample 1's matches from
# the first pass's compare, so the first pass may evict the bricks that they name
/^  logic \[POSITIONS-1:0\]\[SLOTS-1:0\] take_match;$/a\
  logic [POSITIONS-1:0][SLOTS-1:0] held_match;\
\
  always_ff @(posedge clk) begin\
    if (lookup_take & split) begin\
      held_match <= compare_match;\
    end\
  end
s/assign take_match\[p\] = take_present\[p \/ 8\] ? compare_match\[p\] : '0;/assign take_match[p] = take_present[p \/ 8] ? (second_pass ? held_match[p] : compare_match[p]) : '0;/
