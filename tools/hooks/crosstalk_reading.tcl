# layout tool: its default reading

# The final database keeps the tables-alone reading of the constraints hook. Given with no
# options, the command returns to the tool's own factors, crosstalk and stacked inputs included.
set_signoff_aim
