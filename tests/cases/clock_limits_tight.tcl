# Clock limits that no tree of l2c can meet

set skew_limit 0.05
set insertion_limit 1.0
