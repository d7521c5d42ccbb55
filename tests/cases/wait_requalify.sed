# Bad input for the cluster bench's wait run (make wait-bad): the waiting request drops its matches
# on entries that turned stale, and a stale entry retires although the waiting request holds it.
# The script is applied to both tc_directory.sv and tc_directory_entry.sv.
s/^\(  logic \[SLOTS-1:0\] *\)entry_hold;$/&\n\1entry_live;/
s/^\( *\)\.hold\( *\)(entry_hold\[i\]),$/&\n\1.live\2(entry_live[i]),/
s/= result_match\[p\] | /= (result_match[p] \& entry_live) | /
s/^  input  logic                hold,$/&\n  output logic                live,/
/^  logic            live;$/d
s/ & ~hold & / \& /
