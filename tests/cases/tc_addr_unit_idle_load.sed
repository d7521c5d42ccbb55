# Bad input for the bench's gate checks (make bench-bad): the address stage loads whenever it is ready, so its
# clock gate also opens in idle cycles in which no request enters or leaves the stage.
s/assign load = in_ready & (in_valid | out_valid);/assign load = in_ready;/
