# release 1.6's clustering, and the late branches' clock buffers in LVT
set clock_late_span 10
