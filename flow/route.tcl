# txsched routing

# Not yet part of the flow: make route stops before this script runs.
error "route: the routing stage is not written yet"
