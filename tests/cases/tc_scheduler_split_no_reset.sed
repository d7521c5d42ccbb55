# Bad input for the four-state check (make fourstate-bad): split_pending loses its reset, so ret_valid turns unknown.
/^      split_pending <= 1'b0;$/d
