# txsched ECO

# Not yet part of the flow: no ECO has been asked for.
error "eco: no ECO is defined"
