# Port budgets of the derivative of 128 templates, in ns outside the partition
# The released block's table. The rebudget after the first flat run (trials t41 and t42) kept it,
# since all 148 ports were inside it.
set input_budget 5.5
set scan_in_budget 6.0
set report_budget 6.0
set scan_out_budget 5.5
