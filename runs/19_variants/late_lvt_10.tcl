# cells of branches whose registers all come 10 ps after the mean take LVT
set clock_late_span 10
