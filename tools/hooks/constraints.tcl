# layout tool: time as sign-off will

# The port budgets are fixed numbers, not shares of the period.
set_signoff_aim -ports 0
