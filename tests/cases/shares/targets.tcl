# utilization target of the bad case, as for a partition
set target_utilization_pct 68
set target_utilization_tolerance_pct 4
