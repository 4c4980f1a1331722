# Port budgets of the derivative of 128 templates, in ns outside the partition
# The released block's table, until the derivative's first flat run.
set input_budget 5.5
set scan_in_budget 6.0
set report_budget 6.0
set scan_out_budget 5.5
