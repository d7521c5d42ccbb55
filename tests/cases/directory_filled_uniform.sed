# Bad input for the directory proof (make proofs-bad): only a uniform fill marks an entry
# filled, so an entry completed by data beats is valid while it still awaits its fill.
# Applied to rtl/tc_directory_entry.sv.
s/^\(      filled <= ~allocate & (filled | \)complete);$/\1uniform_fill);/
