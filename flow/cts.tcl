# txsched clock tree

# Not yet part of the flow: make cts stops before this script runs.
error "cts: the clock tree stage is not written yet"
