# cells of branches whose registers all come 5 ps after the mean take LVT
set clock_late_span 5
