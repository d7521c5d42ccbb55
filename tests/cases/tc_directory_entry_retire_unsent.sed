# Bad input for the cluster bench's directory run (make bench-bad): a stale entry retires only once filled, so
# an entry whose miss never left is never freed.
s/(filled | (~miss_sent \& ~miss_candidate))/filled/
