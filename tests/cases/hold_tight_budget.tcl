# Budgets that no layout of this size meets.
set hold_budget 100
set macro_budget 50
