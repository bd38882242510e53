# the second epoch's correlations, measurement strobe and table read
[power]
from_ns = 1222700
to_ns = 1268500
