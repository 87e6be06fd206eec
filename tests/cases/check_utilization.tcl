set expected {utilization 0.5[0-9]* is not within 0.02 of 0.60}
set target_utilization 0.60
