# the rest of the second epoch
[power]
from_ns = 1268500
to_ns = 2222700
