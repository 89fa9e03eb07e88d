# layout tool: time as sign-off will

# Sign-off times by the Liberty tables on extracted wires, with coupling capacitance to ground
# and no crosstalk or stack factors, so the layout tool's timing is set to the same reading. Its
# default reading was 120 to 170 ps more pessimistic on the first routed layout, and repair then
# chased paths that sign-off passes. The port budgets are fixed numbers, not shares of the period.
set_signoff_aim -placed
