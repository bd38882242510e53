# the three epochs, from the first correlation taken to the end of the last
[power]
from_ns = "burst_start_ns"
to_ns = 3222800
